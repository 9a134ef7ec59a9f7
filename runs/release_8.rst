Release run 8 (the release chains side by side)
===============================================

``make signoff``, then ``make handoff`` and ``make handoff-faults``, from a
clean checkout of commit ed827d7 under /work with an empty build folder.
This is the first release run on the restructured graph: the chains of the
releases go side by side, at most two sign-off runs at once with 8 jobs
each, and each release's hand-off views are written as soon as its sign-off
runs end. The layouts keep their own thread counts (8 for the slices, 4 for
the tops and the ECOs). ``make signoff`` started at 12:33:09, ended at
15:44:18 (11,469 s) and passed. ``make handoff`` then took 5 s, and
``make handoff-faults`` caught all 16 planted faults in 421 s. The
configurations are those of 1.0 to 1.3, since the two 1.4 configurations are
not yet in the graph.

The machine was not this run's alone. Until 15:20 other development runs
went beside it at nice 2 and 5 (sign-off runs, mutant draws and bench builds
of the 1.4 levels). The load, this run's own included, stood between 17 and
32 on 15 cores for most of that time (44 at most), and up to 38.8 GB were in
use. One of our own measuring runs also went at normal priority until 12:56
(see Job counts). After 15:20 the machine was nearly idle. Every duration
below is therefore an upper bound.

Why the graph changed
---------------------

In ``release_7`` each top's sign-off target named the sign-off target of the
configuration before it (``signoff-eco: signoff-top ...``), so the eight runs
went one after another, and the chain from ``spu_slice`` to ``spu_top_lp``
took about 190 of its 231 minutes. With the two 1.4 configurations it would
not fit a session. We made these changes:

- A layout stage waits only for the layouts and views it reads. The top's
  floorplan now names the slice's views among its prerequisites, which the
  serial order had hidden.
- A slice's sign-off waits for its own layout and views. A top's waits for
  its own layout and for its slice's sign-off, since the ``levels`` check
  reads that run's report (``build/signoff/spu_slice/report.json`` for the
  1.0 and 1.1 tops, the ``report`` of ``[[macro]]`` for the others). No top
  reads another top's sign-off. The frozen checks read the earlier top's
  final DEF, which is a layout.
- Each top's own checks wait for the sign-off runs they read. The 1.3 checks
  also wait for ECO 2's run, whose report is the base of the arrival check.
- Each release's hand-off views are written as soon as its sign-off runs end
  and the earlier release's views exist, since each release is compared with
  the one before. A release's views are keyed on what they are made from and
  on the earlier release's key, so ``make handoff`` after ``make signoff``
  writes nothing again and only holds every file to its manifest line.
- Every layout stage takes a lock of its own, so that two makes never run it
  at once. Both 1.2 tops' checks wrote the spare slice's clock and threshold
  reports into ``build/spu_slice_spare/reports``; each now writes them into
  its own checks folder.
- Each stage, sign-off run and hand-off adds its start, end and peak memory
  to ``build/logs``; ``make release-times`` prints them by configuration.
- ``released-layouts-check`` also holds the 1.3 layouts to the digests of
  ``release_7``, and ``released-layouts-fault`` plants a changed digest in
  both files.

Job counts
----------

We measured one slice and one top run of 8 jobs side by side on the
development build before the release run, at normal priority beside the
other engineers' work, and took the largest process of the ``so_top_lp``
runs from their logs (``release_7`` reached 9.4 GB in one process). The
top's measuring run was stopped at 4,418 s, after its memory peak but before
its DRC and mutant draws ended, once the release run had started.

==============================  ==========  ==========  ===========  ===========
run (8 jobs)                    seconds     whole tree  largest      mean cores
                                            at most     process
==============================  ==========  ==========  ===========  ===========
``spu_slice_lp``, measured      3,005       12.9 GB     4.4 GB       3.0
``spu_top_lp``, measured        stopped     16.1 GB     9.2 GB       3.1
``so_top_lp_2`` to 4            1,764 to    not         9.5 GB       not
                                1,860       recorded                 recorded
==============================  ==========  ==========  ===========  ===========

With both runs going, the machine held 33.0 GB at most (11:59). A top's run
holds 9.2 GB in its main process alone, so three tops at once would come to
about 50 GB with 8 jobs each, and we had no figure to show them under 48 GB
with fewer jobs. We kept two runs at once with 8 jobs each: 16 jobs on 15
cores, which kept the machine busy since each run averaged only 3 to 7 of
its cores, and the job count of ``release_7``, so that each run's figures
compare with it directly. The make itself runs 8 jobs, enough for two
sign-off runs, the runs queued behind them, layouts, checks and hand-off
views.

The release run measured every run again. The tops' trees reached 16.6 to
20.3 GB and the slices' 11.6 to 13.7 GB, and the machine peaked at 38.8 GB
with the other work (37.8 GB after our measuring run had stopped), so a
third run would not have fit.

Configurations
--------------

Layout is the first to the last stage of the configuration and of the stages
that feed it (sources, synthesis, equivalence); stage MB is its largest
stage. A sign-off run waited the given seconds for a slot after its inputs
were there. Its memory is that of its whole process tree, sampled every
5 s, and the largest process is from ``/usr/bin/time``.

===================  =================  ========  =================  =======  ========  =======  ==========  =====
configuration        layout             stage MB  sign-off           seconds  waited s  tree MB  largest MB  cores
===================  =================  ========  =================  =======  ========  =======  ==========  =====
``spu_slice``        12:33:12-12:37:18  1,076     12:37:18-13:13:25  2,167    0         11,635   4,399       3.9
``spu_slice_spare``  12:36:52-12:38:47  540       12:38:47-13:13:41  2,094    0         13,691   4,428       4.0
``spu_top_eco1``     12:33:12-12:47:59  1,354     13:13:25-14:11:49  3,504    0         17,396   9,189       4.5
``spu_top_eco2``     12:33:12-12:51:32  965       13:13:41-14:13:57  3,616    0         16,563   9,209       4.5
``spu_top``          12:33:12-12:46:20  1,583     14:11:51-14:46:06  2,055    3,506     17,797   9,159       6.6
``spu_slice_lp``     12:33:12-12:46:33  1,064     14:13:58-14:34:09  1,211    5,244     12,221   4,430       6.4
``spu_top_lp``       12:33:12-12:50:41  711       14:34:09-15:11:27  2,238    0         20,322   9,209       5.5
``spu_top_spare``    12:44:14-12:48:08  737       14:46:08-15:18:35  1,947    5,547     16,682   9,207       5.7
===================  =================  ========  =================  =======  ========  =======  ==========  =====

Every layout was done by 12:52, 19 minutes in, and from then on the run was
bound by the two sign-off slots. The slots went to whichever waiting run
polled first. That cost the 1.3 chain: ``spu_slice_lp`` was ready at 12:46
and still waited when both ECO tops, ready at 13:13, took the slots, so
``spu_top_lp`` could start only at 14:34. Waiting runs now take the slots by
a set order, the slices first and then the tops in release order (commit
939431e, after this run's commit); a run of that commit has not been made.

The hand-off views were written inside ``make signoff``:

==============  ==================  =========
release         written             seconds
==============  ==================  =========
1.0             14:46:08-15:09:54   1,426
1.1             15:09:58-15:17:34   456
1.2             15:17:36-15:31:12   816
1.3             15:31:16-15:44:17   781
==============  ==================  =========

Sign-off
--------

::

    SIGNOFF PASS spu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spu_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spu_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spu_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spu_slice_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS spu_top_lp: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spu_top_spare: 31 passed; not applicable: antenna, rebuilt, faults

The lines are in the order in which the runs ended. Every figure of the
eight reports equals that of ``release_7`` but the RTL simulation's time
(``rtl_simulation_s``), so the sign-off figures in the README stand.

Own checks
----------

Every own check passed on all four tops, each run as soon as the sign-off
runs it reads had ended:

::

    eco-checks: PASS, reports in build/spu_top_eco1/checks
    eco2-checks: PASS, reports in build/spu_top_eco2/checks
    own-checks: PASS
    lp-checks: PASS, reports in build/spu_top_lp/checks
    spare-checks: PASS, reports in build/spu_top_spare/checks

``make signoff`` then compared the final layouts, GDS and netlists with the
digests of both earlier release runs::

    released layouts: 18 files equal to release run release_4's
    released layouts: 6 files equal to release run release_7's

Hand-off
--------

``make signoff`` wrote and read back the views of all four releases (39, 40,
45 and 50 files), each as soon as its sign-off runs and the earlier
release's views were there, in 3,479 s together. Each file equals its
counterpart from ``release_7`` but the date line of the 24 SPEF files. The
1.3 block's port arcs stay within 5 ps of 1.2's at SS, TT and FF, the
largest change still +0.77 ps at SS.

``make handoff`` then took 5 s: every release's key was unchanged and every
file equal to its manifest line, so nothing was written again::

    handoff_13: inputs unchanged, 50 files in build/handoff/1.3 equal to their manifest lines

``make handoff-faults`` caught all 16 planted faults in 421 s.

Before and after
----------------

==============================  ====================  ====================
                                ``release_7``         ``release_8``
==============================  ====================  ====================
``make signoff``                13,846 s (3 h 51)     11,469 s (3 h 11)
``make handoff``                3,893 s (1 h 05)      5 s
both                            17,739 s (4 h 56)     11,474 s (3 h 11)
sign-off runs at once           1                     2
hand-off views written          in ``make handoff``   in ``make signoff``,
                                                      3,479 s
==============================  ====================  ====================

Not run or not shown here:

- The 1.4 configurations are not in the graph yet; the figures above are for
  the eight configurations of 1.0 to 1.3.
- The goal of 4 h 30 min on an otherwise idle machine was not measured, since
  the machine was shared for most of the run. On the shared machine both
  commands took 3 h 11 for eight configurations; how long the two 1.4
  configurations add is open.
- The order of the slots (commit 939431e) has not run in a release run.
