Test controls, interface freeze and slice setup margin
======================================================

Three flow changes, made one after another in scratch build folders from the
layouts of runs ``slice_signoff_7`` and ``top_signoff_3``, each taken to the
final layout of both levels and judged by the flow's own reports and by flat
timing (own extraction, both levels linked). None of these layouts was signed
off. The whole run that follows them is the first one signed off with all
three.

Test controls held
------------------

Placement, tree, route and ECO repair at both levels used to free ``scan_en``
and ``test_mode``, so that repair saw the shift paths. That made repair time
``scan_en`` into every scan enable at the functional period, which sign-off
never does, since ``func`` holds both at 0 and ``shift`` holds both at 1. Repair
now keeps the functional constraints as written. After each functional hold
repair, the shift constraints are read over them for a hold repair of their
own (both controls at 1, 100 MHz), and the functional ones are read back. We
compared the two readings on the routed top: the worst setup and hold slack
and the setup TNS after the functional constraints were read back equal those
of a fresh session, and the worst shift hold slack equals a fresh shift
session's. Read over the functional constraints, the shift port budgets can
stand beside the functional ones (one stream input read 4.7 ps of hold margin
against 10.7 ps in a fresh session), which only adds hold buffers.

Interface freeze
----------------

The slice's core is now fixed at 1260 sites by 504 rows (70.20 x 138.24 um
die), the outline of the budget notes. The floorplan still computes the area
that the scan netlist needs at 54% and stops when it exceeds the frozen core::

    core: 1260 sites x 504 rows, 9258.9 um2, for 3205.7 um2 of scan cells and 1404.5 um2 of SRAM (9249.8 um2 needed)

A netlist with every INVx1 swapped for an INVx2 needs 9304.4 um2 and stops the
floorplan (``make slice-outline-fault``, in CI).

The pins no longer come from the pin placer. ``flow/spu_slice/pin_groups.csv``
lists the port groups in data-flow order, and ``scripts/pin_order.py`` expands
it into ``flow/spu_slice/pin_order.csv`` (pin, edge, layer, offset). The stream
bits enter the outer edge in bus order between 23 and 114 um, level with the
top's strip buffers. The read bus leaves the spine edge in bus order between
27.4 and 66.7 um, between the two SRAMs' read outputs, with the clock at
mid-height just above it, and the request, window and crossing pins further
north, where the placer had put them before. The top reads the same file and
puts every stream port on the die edge exactly level with its slice pin.

Slice setup margin
------------------

With the first two changes, flat timing at SS fell to +13.2 ps on a slice
path, ``u_slice2/u_correlator.look_pointer[1]`` to ``view_address[33]``, the
window-pointer update that the specification names as the slice's critical
loop. In the flat session the launch flop's clock arrives late through one
more leaf level of the slice's tree and the capture clock early, about 26 ps
against the path after pessimism removal, where the slice alone reads about
12 ps less. The slice's repair margin was raised from 10 ps (placement, tree)
and 5 ps (route, ECO) to 25 ps at every stage, which cost 3.3 um2 of cell area.
The flat path then read +28.7 ps, and the timebase's lead pipeline, the worst
flat path of ``flat_checks_2`` (+5.5 ps), is no longer among the worst.

Figures
-------

=============================  ============  ============  ============  ============
figure                         before        controls      + freeze      + margin
=============================  ============  ============  ============  ============
slice ECO setup WNS (flow)     21.2 ps       18.6 ps       16.6 ps       32.7 ps
slice ECO hold WNS (flow)      12.6 ps       13.6 ps       14.9 ps       14.8 ps
slice cell area                3617.3 um2    3616.8 um2    3617.4 um2    3620.7 um2
slice routed wire length       148,626 um    145,752 um    147,672 um    148,132 um
top ECO setup WNS (flow)       1.1 ps                      37.8 ps       48.5 ps
top ECO hold WNS (flow)        12.7 ps                     12.5 ps       12.8 ps
top cell area                  3241.3 um2                  3104.5 um2    3186.8 um2
top routed wire length         340,498 um                  325,254 um    334,829 um
flat func setup, SS            +5.5 ps                     +13.2 ps      +28.7 ps
flat func hold, FF             +12.3 ps                    +12.5 ps      +12.9 ps
=============================  ============  ============  ============  ============

The "before" column is the signed layouts of ``slice_signoff_7`` and
``top_signoff_3`` and flat run ``flat_checks_2``; the top was not rebuilt for the
second column. The frozen pins cost the slice 1.3% of wire length against the
placer's own pins, and the top, whose stream ports now face their slice pins,
lost 4.5%. At global route the top has one gcell over capacity (26 tracks for
25) in the spine at (92.3, 53.0) um, beside the crossbar, and detailed routing
ends with no violation. The spine's south end is drawn in
``doc/images/spu_top_south.png``.
