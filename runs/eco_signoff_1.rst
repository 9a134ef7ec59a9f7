ECO sign-off, run 1
===================

The first whole run of ``spu_top_eco1``, with ``--record``, on the layout of
record ``eco_1``, 8 jobs, 1,770 s. Verdict: SIGNOFF FAIL on ``levels`` alone;
the other 29 checks passed.

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 257 changes
            note: clock_tree: frozen.except allows 16 changes
    PASS  mutants      2 of 2 items passed, 1536 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail spu_slice: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF FAIL spu_top_eco1 (not signed off): 29 passed; failed: levels

The slice's sign-off run in the build folder was that of ``release_2``, made
on the same slice layout, but the slice's GDS in the build had been streamed
again since then, and a GDS carries its date, so no slice run had judged
those bytes. For the same reason the power check counted no power inside the
slices: it read 5.1 mW where 1.0's top read 156.6 mW, and ``record`` wrote
that figure to ``runs/signoff.csv``.

Fix: the slice GDS that ``release_2`` judged went back into the build, the
top's GDS was merged again with it, the rows of this run were taken out of
``runs/signoff.csv``, and the whole run was repeated (``eco_signoff_2``). In
``make signoff`` the slice is judged on the GDS that the top then merges, so
the release run does not meet this.

Figures of this run that do not depend on the slice's GDS: setup +12.2 ps
(func SS, ``u_apb_regs.link_enable[1]`` to ``u_link1``'s data gate), hold
+12.7 ps (FF), cells added 491, removed 257, moved and resized 0, nets
rerouted 1,435, mutants 29 of 30 and 20 of 20, DRC on 225 of 1,121 windows.
