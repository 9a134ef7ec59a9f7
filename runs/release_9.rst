Release run 9 (release 1.4, all ten configurations)
===================================================

``make signoff``, then ``make handoff`` and ``make handoff-faults``, from a
clean checkout of commit de4732b under /work with an empty build folder and
the locked files copied in (``git status`` clean after the copy). This is
the release run of 1.4 and the first with all ten configurations in the
graph, with the slot order that puts slices first (commit 939431e). The
machine ran nothing else heavy: beside the run there were only document
edits and reads of the run's logs. ``make signoff`` started at 01:14:50,
ended at 03:46:46 (9,116 s, 2 h 32 min) and passed. ``make handoff`` then
took 7 s, and ``make handoff-faults`` caught all 16 planted faults in
425 s. ``make handoff-14-faults`` then caught its 3 of 3.

Configurations
--------------

As in ``release_8``: layout is the first to the last stage of the
configuration and of the stages that feed it, a sign-off run waited the
given seconds for a slot after its inputs were there, and its memory is that
of its whole process tree (``make release-times``).

===================== ================= ======== ================= ======= ======== ======= ========== =====
configuration         layout            stage MB sign-off          seconds waited s tree MB largest MB cores
===================== ================= ======== ================= ======= ======== ======= ========== =====
``spu_slice``         01:14:51-01:16:05 1,084    01:16:05-01:32:42 997     0        12,765  4,411      6.6
``spu_slice_compact`` 01:14:51-01:16:03 1,072    01:16:03-01:35:52 1,189   0        12,261  3,985      6.5
``spu_slice_spare``   01:15:57-01:16:43 540      01:32:44-01:47:25 881     961      11,085  4,428      6.9
``spu_slice_lp``      01:14:51-01:19:51 1,070    01:35:55-01:52:52 1,017   964      12,515  4,500      6.8
``spu_top``           01:14:51-01:19:24 1,577    01:47:28-02:13:34 1,566   885      19,043  9,159      7.4
``spu_top_eco1``      01:14:51-01:20:02 1,356    01:52:53-02:20:40 1,667   1,210    19,199  9,190      7.1
``spu_top_spare``     01:19:14-01:20:08 731      02:13:35-02:46:36 1,981   1,570    19,066  9,206      6.7
``spu_top_eco2``      01:14:51-01:20:59 969      02:20:40-02:54:26 2,026   1,995    18,071  9,209      6.6
``spu_top_lp``        01:14:51-01:20:43 703      02:46:37-03:17:55 1,878   3,225    17,034  9,210      6.7
``spu_top_compact``   01:14:54-01:19:23 1,502    02:54:30-03:22:01 1,651   4,718    17,070  8,613      6.8
===================== ================= ======== ================= ======= ======== ======= ========== =====

Every layout was done by 01:21, six minutes in, and the four slices took
the slots first, so every slice's run had ended by 01:53. From then on the
run was bound by the two slots, which the tops took in release order. The
compact top, ready at 01:19, waited 4,718 s as the last in that order, and
its run ended at 03:22. The machine held 21 GB at most in the samples we
read (at 01:53, with two slices' runs and the first top's starting).

The hand-off views were written inside ``make signoff``, each as soon as its
sign-off runs and the earlier release's views were there:

=======  ===================  =======
release  written              seconds
=======  ===================  =======
1.0      02:13:35-02:35:02    1,287
1.1      02:35:05-02:49:36    871
1.2      02:54:29-03:19:22    1,493
1.3      03:19:25-03:33:16    831
1.4      03:33:18-03:46:44    806
=======  ===================  =======

Sign-off
--------

::

    SIGNOFF PASS spu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spu_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spu_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spu_slice_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS spu_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spu_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spu_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spu_top_lp: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spu_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ``record`` check passed, so every main figure lies within 2% of
``runs/signoff.csv``. The eight released configurations' figures equal
those of ``release_7`` line for line, and the compact levels' equal those of
the development runs ``cp_slice_signoff_4`` and ``cp_top_signoff_3``
(slice: setup +49.4 ps, hold +13.5 ps, 13.72 mW; top: setup +45.6 ps, hold
+16.0 ps, 114.74 mW). The excerpts in ``runs/*_signoff.txt`` are this
run's.

Own checks
----------

Every own check passed on all five tops, each run as soon as the sign-off
runs it reads had ended::

    own-checks: PASS
    eco-checks: PASS, reports in build/spu_top_eco1/checks
    spare-checks: PASS, reports in build/spu_top_spare/checks
    eco2-checks: PASS, reports in build/spu_top_eco2/checks
    lp-checks: PASS, reports in build/spu_top_lp/checks
    cp-checks: PASS, reports in build/spu_top_compact/checks

``make signoff`` then compared the final layouts, GDS and netlists with the
recorded digests::

    released layouts: 18 files equal to release run release_4's
    released layouts: 6 files equal to release run release_7's
    compact layouts: 6 files equal to those of the development sign-off runs

So releases 1.0 to 1.3 were rebuilt byte for byte with the 1.4 chain
running beside them, and the compact layouts of this run are those of the
development runs that the README's 1.4 figures come from.

Hand-off
--------

``make signoff`` wrote and read back the views of all five releases (39,
40, 45, 50 and 53 files). ``make handoff`` then wrote nothing
again and held every file to its manifest line in 7 s. The 1.4 views carry
the repaired layouts: the slice's plain SDC has the SRAM's check derates.
Against 1.3's views both abstracts keep every pin name, direction and use
(217 of 217 slice pins and 1,321 of 1,321 block pins moved, all listed), and
the models have 1.3's pins and arcs at SS, TT and FF (426 and 2,602 arcs,
1,216 and 7,628 tables, every difference listed)::

    handoff_14: inputs unchanged, 53 files in build/handoff/1.4 equal to their manifest lines
    spu_slice.lef against build/handoff/1.3/spu_slice.lef: 217 pins with 261 shapes; ...; 0 faults of name, direction or use
    spu_top.lef against build/handoff/1.3/spu_top.lef: 1321 pins with 1355 shapes; ...; 0 faults of name, direction or use

Before and after
----------------

==============================  ====================  ====================
                                ``release_8``         ``release_9``
==============================  ====================  ====================
configurations                  8 (1.0 to 1.3)        10 (1.0 to 1.4)
``make signoff``                11,469 s (3 h 11)     9,116 s (2 h 32)
``make handoff``                5 s                   7 s
both                            11,474 s (3 h 11)     9,123 s (2 h 32)
machine                         shared until 15:20    this run alone
==============================  ====================  ====================

The goal of 4 h 30 min for one ``make signoff`` and ``make handoff`` with
the ten configurations on an otherwise idle machine is met with 1 h 58 min
to spare.

Not run or not shown here:

- The machine's memory was read by hand at a few moments, not sampled;
  the run's own records give each run's tree.
- ``make cp-gated-flops`` and ``make cp-pictures`` are not part of
  ``make signoff``; their figures come from the development build of the
  same layouts.
