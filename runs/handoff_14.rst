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
