Release run 5 (release 1.3 candidate), stopped
==============================================

``make signoff`` from a clean checkout of commit 5dd44ce, under /work with an
empty build folder, 8 threads for the slice's layout (4 for the tops, their
own setting) and 8 sign-off jobs. It started at 00:38 and was stopped at
02:59, during the sign-off of ``spu_top_spare`` (its DRC step), before
``make handoff``. It is not a release run of 1.3: no commit is named as
release 1.3 from it.

Why it was stopped
------------------

Commit 5dd44ce made the 1.3 slice by laying it out again. While this run
went on, a development flow put the 1.3 gates into the routed 1.2 slice
instead, and its views held the block's ``in*`` port arcs within 0.44 ps of
1.2's, where the re-laid slice moved them by up to 39.3 ps (run record
"Release 1.3 slice as an ECO of the 1.2 slice"). The configurations that
this run had left to sign off were 1.2's ECO 2 and both levels of 1.3 made
the superseded way, and the run would have ended about 40 minutes after the
session's planned landing. It was stopped so that the machine's one
sign-off slot could serve the new 1.3 slice's sign-off runs.

What it showed
--------------

Some 1.0 to 1.2 configurations were rebuilt from the clean checkout and
signed off as at release run ``release_4``, each with an empty
``signoff/pending``:

::

    SIGNOFF PASS spu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS spu_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spu_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of the 1.0 top and of the ECO 1 top passed (drop sum, SLVT
share, four-state reset and the rest; ``eco-checks: PASS``). The final
layouts, GDS and netlists of ``spu_slice``, ``spu_top``, ``spu_top_eco1``,
``spu_slice_spare`` and ``spu_top_spare`` equal the digests of
``release_4`` (15 files, ``sha256sum --check`` against
``runs/release_4_layouts.sha256``).

Durations: ``spu_slice`` 18 min from the start, ``spu_top`` 36 min,
``spu_top_eco1`` 36 min and ``spu_slice_spare`` 20 min, each with its layout
stages and own checks. In ``release_4`` the same steps took 13, 25, 31 and
16 minutes; this run shared the machine with development runs of 4 threads
and more, so its durations are no estimate of a release run's.

Not run: the sign-off of ``spu_top_spare`` (stopped in DRC), ``spu_top_eco2``,
``spu_slice_lp`` and ``spu_top_lp``, their own checks, the released-layouts
check, ``make handoff`` and ``make handoff-faults``.
