Own checks of the compact levels (release 1.4)
==============================================

The compact slice stands near 64% by design (specification, Sizes), so the
floorplan check (``scripts/check_floorplan.py``) and the utilization check
(``scripts/utilization.py``) now take the target and its window from the
configuration's settings. They read the released setup
``flow/spu_slice/setup.tcl`` and then any derivative's file given with a
further ``--settings``, later files overriding, as the flow does. The window
is ``utilization_window {below above}`` where a configuration sets it, and
the released 8 points below and 2 above where it does not.

===================  ==========  ====================  ======================
configuration        target      window                set in
===================  ==========  ====================  ======================
1.0 to 1.3 slices    54%         46% to 56%            released setup
compact slice        64%         56% to 66%            compact slice settings
===================  ==========  ====================  ======================

The compact window was 60% to 67% (4 points below the target and 3 above)
until commit eb2fa6a, and ``compact_checks_2`` and ``compact_checks_3`` were
run with it.

Nothing changes for 1.0 to 1.3. ``make check-floorplan`` and ``make
check-floorplan-fault`` give the same lines as before on the 1.0 slice (all
six planted cases caught with the same findings), and the utilization check
prints the same lines as before for the routed 1.0, 1.2 and 1.3 slices and
the 1.3 top of release run ``release_7``.

The compact targets are in ``mk/release14_checks.mk``:

- ``make cp-check-floorplan`` holds the placed compact slice
  (``spu_slice_compact_base/4_2_place.def``) to both settings files and its
  chains, and ``make cp-check-floorplan-fault`` shows that the placed compact
  slice held to the released window fails, and that the placed 1.0 slice held
  to the compact window fails too.
- ``make cp-checks`` runs the checks of the 1.3 top on the compact top, through
  the same targets: flat timing in both modes at SS and FF over all eight
  positions, insertion and skew with both levels' spare flops among the sinks,
  the summed drop, the SLVT share, the slice's utilization in its own window,
  the channel widths, the slice's shift through its 4 chains and the top's
  through all 36, the four-state reset run on the 1.4 netlists, and the
  slice's own clock and Vt reports. 1.4 is not a drop-in for 1.3, so no port
  arrival is compared with 1.3's.
- The channel check (``scripts/channel_width.py``) is new. It measures each
  channel from the placed slices in the top's layout, from one slice's north
  edge to the south edge of the next slice up its column, and fails on any
  channel over 12 um, on overlapping slices and on a missing or unplaced
  slice.
- ``make cp-checks-faults`` plants a top with slice 1 moved 8 um up its
  column, the routed compact slice held to the released window and the routed
  1.3 slice held to the compact window, and runs the reset simulation with
  1.4's settings on the 1.3 top's netlist, which reads ID 0x5350_0013.

Runs on stand-ins
-----------------

Before the compact sign-off runs existed, the targets were run with their
folders pointed at other layouts, each into its own folder under
``build/cp_checks_dev``.

``compact_checks_1``: ``make cp-checks`` on the routed 1.3 slice and top of
``release_7``, with their sign-off runs, the released settings and 1.3's
reset-run settings. All 11 checks passed in 104 s, and the figures are those
of ``release_7``'s own checks (flat func +12.3 ps setup at SS and +10.6 ps
hold at FF, insertion 481.4 ps and skew 56.0 ps at SS, summed drop 1.15%,
SLVT 5.8% of 216,703 cells, channels 10.80 um).

``compact_checks_2``: the floorplan targets on the placed compact slice of
commit b1d3643, and ``make cp-checks-faults`` with the compact slice before
spares beside the 1.3 top. Every planted fault was caught::

    floorplan/compact_in_released_window: caught, FAULT utilization: 58.9% of the core, outside 46% to 56% before routing
    floorplan/released_in_compact_window: caught, FAULT utilization: 51.1% of the core, outside 60% to 67% before routing
    channel/slice_moved_up: caught, FAIL channel between u_slice0 and u_slice1 is 18.80 um, over 12 um
    compact/slice_in_released_window: caught, spu_slice: FAIL utilization 63.0% is outside 46% to 56%
    compact/slice_13_in_compact_window: caught, spu_slice: FAIL utilization 54.9% is outside 60% to 67%

``make cp-check-floorplan`` itself failed on the placed compact slice::

    floorplan: core 63.07 x 124.20 um, utilization 58.9%, 2 SRAMs, 217 pins, chains [1070, 1071, 1070, 1071]
    FAULT utilization: 58.9% of the core, outside 60% to 67% before routing

The placed slice stands 5.1 points under its target, where the released slice
stands 2.9 points under 54% when placed (51.1%). Clock tree, repair and
spares then take the compact slice to 63.6%, inside its window. The compact
window allows 4 points below the target and the released one 8, so the
placed compact slice falls outside a window that its routed figure meets.
Either the compact window below the target or the placed figure has to change
in the compact slice's settings, and the specification and release notes,
which gave 60% to 67%, with it. Commit eb2fa6a took the released window's
shape about 64% (56% to 66%), and the placed slice then passed
(``compact_checks_5``).

Compact layouts before sign-off
-------------------------------

``compact_checks_3``: ``make cp-checks`` on the compact layouts of commit
6823793 (``spu_slice_compact`` and ``spu_top_compact``) before any sign-off
run had read them, so that flat timing and the clock report extracted both
levels' parasitics themselves. 9 of 11 checks passed, in 93 s.

=============================  =====================================  ==============
check                          figure                                 limit
=============================  =====================================  ==============
flat timing, func              setup +35.5 ps (SS), hold +12.7 ps     no negative
                               (FF)                                   slack
flat timing, shift             setup +599.7 ps (SS), hold +12.7 ps    no negative
                               (FF)                                   slack
insertion, flat                480.2 ps (SS), 284.9 ps (FF)           600 ps
skew, flat                     41.9 ps (SS), 45.5 ps (FF)             100 ps
slice clock report             215.8 ps and skew 20.6 ps (SS)         230 ps budget
SLVT share                     4.3% of 206,025 cells                  32%
slice utilization, routed      63.6%                                  60% to 67%
channels                       5.40 um, all six                       12 um
scan shift                     4 slice chains, 36 top chains          every bit
summed drop                    FAIL, no sign-off report               3%
four-state reset               FAIL, ID read gave 53500014            no finding
=============================  =====================================  ==============

The summed drop needs the sign-off runs' IR figures and could not pass before
them. The four-state reset run fails because its testbench
(``tests/xsim_tb.sv``) knows the IDs of 1.0 to 1.3 only, so the 1.4 netlist
reads 0x5350_0014 where the bench expects 0x5350_0012 under
``+status_bits``. ``cp-checks`` passes ``+id_14``, which the bench did not
read yet. Commit 6b93af5 gave the bench its 1.4 case.
``make cp-checks-faults`` on these layouts caught 3 of 3 (the moved slice
leaves channels of 13.40 and -2.60 um).

Compact levels signed off
-------------------------

``compact_checks_4``: ``make cp-checks CP_CHECK_LAYOUTS=`` on the same
layouts once ``cp_slice_signoff_3`` and ``cp_top_signoff_1`` had given SIGNOFF
PASS on them (``layout.txt`` shows both runs read these layouts, so flat
timing and the clock report took the runs' own parasitics). All 11 checks
passed in 99 s (reports in ``build/spu_top_compact/checks``)::

    pass  flat-timing
    pass  clock-report
    pass  drop-sum
    pass  vt-share
    pass  utilization
    pass  channel widths
    pass  slice scan shift
    pass  scan shift
    pass  four-state reset
    pass  slice clock report
    pass  slice vt report
    cp-checks: PASS, reports in build/spu_top_compact/checks

The 1.3 column is ``compact_checks_1``, on ``release_7``'s layouts.

=============================  ==================  ==================  ==============
check                          1.3                 1.4                 limit
=============================  ==================  ==================  ==============
flat func, setup at SS         +12.3 ps            +48.4 ps            no negative
                                                                       slack
flat func, hold at FF          +10.6 ps            +12.3 ps            no negative
                                                                       slack
flat shift, setup at SS        +430.0 ps           +606.4 ps           no negative
                                                                       slack
insertion, flat, SS            481.4 ps            478.4 ps            600 ps
insertion, flat, FF            277.5 ps            277.8 ps            600 ps
skew, flat, SS and FF          56.0 and 35.6 ps    44.9 and 44.2 ps    100 ps
slice insertion alone, SS      226.0 ps            215.8 ps            230 ps budget
summed drop, VDD and VSS       1.01% and 1.15%     1.12% and 1.23%     3%
SLVT share                     5.8% of 216,703     4.3% of 206,025     32%
slice utilization, routed      54.9%               63.6% (64.0% with   54% and 46% to
                                                   taps)               56%; 64% and
                                                                       56% to 66%
channels between rows          10.80 um            5.40 um             12 um
scan shift                     4 and 36 chains     4 and 36 chains     every bit
four-state reset               pass (``+id_13``)   pass (``+id_14``)   no finding
=============================  ==================  ==================  ==============

The worst flat setup path is inside ``u_slice3``, in the correlator's nearest
select, and the worst hold path is in the top's timebase, as in 1.3. The
latest sink at SS is a register of the top's row logic and the earliest a
spare flop of slice 6. The 200 spare flops of the slices and 14 of the top
are all counted among the sinks, at 433.4 to 467.4 ps and 442.8 to 462.6 ps at
SS. The top's drop is 0.95% of its 2% and the slice's 0.28% of its 1%.

``compact_checks_5``: the planted faults on the signed-off layouts. ``make
cp-check-floorplan`` passed on the placed compact slice (58.9%, 56% to 66%),
``make cp-check-floorplan-fault`` caught 2 of 2 and ``make cp-checks-faults``
4 of 4::

    floorplan/compact_in_released_window: caught, FAULT utilization: 58.9% of the core, outside 46% to 56% before routing
    floorplan/released_in_compact_window: caught, FAULT utilization: 51.1% of the core, outside 56% to 66% before routing
    channel/slice_moved_up: caught, FAIL channel between u_slice0 and u_slice1 is 13.40 um, over 12 um
    compact/slice_in_released_window: caught, spu_slice: FAIL utilization 63.6% is outside 46% to 56%
    compact/slice_13_in_compact_window: caught, spu_slice: FAIL utilization 54.9% is outside 56% to 66%
    compact/xsim_release_13: caught, XSIM FAIL 135.000 ns: ID read gave 53500013, error 0

Note that the routed 1.3 slice is 1.1 points under the compact window's
lower edge, so ``compact/slice_13_in_compact_window`` fails only while that
window starts above 54.9%.

Not run here: ``cp-checks`` inside ``make signoff``, and the checks with
their layout targets (``CP_CHECK_LAYOUTS`` was empty, so the layouts were
checked as they stood, with the digests above). The flat sessions use the
layout tool's timer with the sign-off timer's settings, not the sign-off
command's own timer.
