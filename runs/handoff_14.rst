Hand-off of release 1.4
=======================

Release 1.4 is laid out afresh, so its hand-off cannot hold its views to
1.3's as the hand-off of 1.3 held them to 1.2's. ``make handoff-14`` writes
the views of both compact levels with the hand-off's own macros, and then
judges them against 1.3's in two ways. The abstracts must keep every pin
name, direction and use, while the outline and every pin shape are listed
as differences. The timing models are compared arc by arc at three corners
with no limit on the values, and a pin or arc that only one side has fails.

Development on stand-ins
------------------------

The compact sign-off runs did not exist yet, so the target was first run
with the 1.3 layouts and sign-off runs of ``release_7`` in place of the
compact ones, into a folder of its own (``handoff_14_1``). Every one of the
39 view files came out byte for byte equal to release_7's 1.3 view, and
every comparison with 1.3 found nothing::

    spu_slice.lef against .../handoff/1.3/spu_slice.lef: 217 pins with 267 shapes;
      outline unchanged; 0 pins moved, ...; 0 faults of name, direction or use
    .../spu_slice_ss.lib against .../handoff/1.3/spu_slice_ss.lib: 215 pins,
      426 arcs in both, 1216 tables compared, 0 differences of pins or arcs

The same comparison run by hand on the compact slice's own abstract, which
its layout had already written, listed the new outline (65.232 x 126.360 um
against 70.200 x 138.240 um) and all 217 pins as moved, with no fault, so
positions alone do not fail the check.

This build's own ``build/handoff/1.3`` is that of ``handoff_13_4``, written
from the slice of ``slice_lp_signoff_6`` before the release commit, and its
netlists are not the released ones. The target therefore holds the 1.3 views that it compares with to the
digests of the released 1.3 layouts (``runs/release_7_layouts.sha256``),
and it stopped there until ``HANDOFF_14_EARLIER`` named release_7's
hand-off::

    handoff: build/handoff/1.3/spu_slice.v is not the netlist of the released
      1.3 layout in runs/release_7_layouts.sha256; name the 1.3 release's
      hand-off in HANDOFF_14_EARLIER

``handoff_14_2`` planted one fault in a copy of each view that the new
checks read, and each was caught:

===============================  ==================================================
case                             finding
===============================  ==================================================
``abstract_slice_pin_renamed``   ``FAIL pin in_tvalid: missing``
``abstract_top_pin_direction``   ``FAIL pin apb_pready: INPUT SIGNAL, earlier OUTPUT
                                 SIGNAL``
``liberty_slice_arc_removed``    ``FAIL arc in_tvalid setup_rising from clk:
                                 missing``
===============================  ==================================================

The other releases' views had meanwhile become stages that are written again
only when what they read changes, and ``handoff_14_3`` ran the 1.4 views
the same way: written in 1,457 s, then found current in 2 s.

The compact layouts
-------------------

``handoff_14_4`` ran once ``cp_slice_signoff_3`` and ``cp_top_signoff_1``
had passed, against release_7's 1.3 views. The compact layouts were not
built again: the target ran with their stages held (``-o cp-slice-views -o
cp-top-gds``), and its input check confirmed that both sign-off runs had
read the layouts, views and constraints that the build holds now. It wrote
and read back 53 files in 1,130 s, at most 0.75 GB. Every check passed::

    spu_slice.lef against .../handoff/1.3/spu_slice.lef: 217 pins with 261 shapes;
      65.232 x 126.360 um, earlier 70.200 x 138.240 um; 217 pins moved, ...;
      0 faults of name, direction or use
    spu_top.lef against .../handoff/1.3/spu_top.lef: 1321 pins with 1355 shapes;
      178.578 x 521.640 um, earlier 188.514 x 585.360 um; 1320 pins moved, ...;
      0 faults of name, direction or use
    build/handoff/1.4/spu_top_ss.lib against .../handoff/1.3/spu_top_ss.lib:
      1319 pins, 2602 arcs in both, 7628 tables compared, 0 differences of pins or arcs
      largest port arc: -282.81 ps, apb_pwdata[21] setup_rising from pclk, ...; no limit
      7628 of 7628 tables differ by 0.01 ps or more, each listed in ...

=====================================  ======================  ======================
check                                  slice                   top
=====================================  ======================  ======================
abstract against 1.3                   217 of 217 pins moved   1,320 of 1,321 moved
models against 1.3, pins and arcs      215 pins, 426 arcs,     1,319 pins, 2,602 arcs,
                                       all in both             all in both
largest port table change, SS          103.4 ps (``scan_out``  282.8 ps (``apb_pwdata``
                                       clock to output)        setup)
models against the netlist             within 0.41 ps          within 1.18 ps
plain SDC against sign-off slack       within 0.04 ps          within 0.04 ps
chains, order new                      4 of 4                  4 of 4, 3 lengths moved
spares, all free                       428 in 31 clusters      638 in 48 clusters
=====================================  ======================  ======================

``handoff_14_5`` planted the three faults of ``handoff_14_2`` in copies of
these views, and each was caught with the same finding.

Power by class
--------------

``handoff_14_6`` split both sign-off runs' power by class with
``make power-breakdown`` and the same for release_7's 1.3 runs. The 1.3
top's run names its slice's report by a path under ``build/``, and this
build's ``spu_slice_lp`` report is not release_7's, so the breakdown of the
1.3 top was run from a folder whose ``build`` links to release_7's build
folder, read only. The figures are those of the integration notes (Release
1.4 views, Power): 13.705 mW a slice against 14.108, and 114.696 mW for the
block against 117.984.

Not run: ``make handoff-14`` with the layout stages as prerequisites, and
the whole ``make handoff`` chain, whose place for 1.4 belongs to the
release graph. The 1.4 views have not been held to a second run.
