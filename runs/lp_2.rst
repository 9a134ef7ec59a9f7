Release 1.3 slice as an ECO of the 1.2 slice
============================================

The 1.3 block is the 1.2 block's layout changed in metal, with the 1.3 slice
in its slots (run record "Release 1.3 layouts and sign-off"). With a 1.3
slice laid out again, the block's ``apb_*``, ``out*``, ``scan*`` and
``rst_n`` arcs stayed within 0.3 ps of 1.2's, but its ``in*`` arcs moved by
up to 39.3 ps at SS (``handoff_13_3``): the ``in*`` ports run through the
top's port buffers straight into the slice's ingress registers, so those
arcs are the slice's. The runs below put the twelve gates of 1.3 into the
routed 1.2 slice with spares instead, with every cell and wire between a port
and its first or last register kept as in 1.2. ``slice_eco_1`` to ``5`` and
their sign-off runs were made as development runs in
``build/spu_slice_lp_eco``; from commit 518760b this is how ``make lp-slice``
makes the 1.3 slice, in ``build/spu_slice_lp``.

Why the arcs move
-----------------

A timer session on the sign-off folders of ``spu_slice_spare`` and
``spu_slice_lp`` at SS (parasitics of each run, the slice's functional
constraints) reads the path from ``in_tdata[57]`` to its ingress register:
195 ps from the pin to the register's D pin in 1.2, 138 ps in 1.3. The new
layout placed and buffered the input paths anew; the clock's share is small
beside that. Holding the arcs therefore needs 1.2's input paths and the
ingress registers' clock leaves, which a new layout does not give.

Method
------

- ``scripts/eco_load_enables.py`` reads the 1.2 slice's netlist and finds, for
  each of the ten queue entries, the net that loads its 73 flops: the one
  signal that all their D gates share, with buffers, inverters and two-input
  gates of the same inputs counted as one. Its polarity comes from the D
  gates' Liberty functions: at the load value D does not depend on the
  flop's own output. All ten were found, each high in a loading cycle; the
  sign-off's activity of ``spu_slice_spare`` gives each a static probability
  of 0.0285, the queue's load ratio in the power record.
- ``flow/spu_slice_lp/gates.tcl`` starts from the 1.2 slice's final database
  with every cell locked. Each SRAM's own leaf buffer becomes its gate
  (ICGx3, enable on the SRAM's ``ce_in`` net). Each entry gets a gate on its
  load enable and a leaf buffer for each cluster of about 20 of its flops;
  flops on a leaf that also clocks a port register keep their leaf (67 of
  730), and no gate hangs on a tree net above a port register (207 port
  registers on 37 leaves; 67 tree nets). Each gate's clock then moves to the
  free tree net that brings its entry's estimated mean arrival closest to
  1.2's. Flops and gates take their 1.3 names. Only the added cells are
  legalized, and the nets whose pins changed are routed again.
- ``flow/spu_slice_lp/repair.tcl`` is the released ECO step with every cell and
  net on a port's path held (1,325 cells, 1,539 nets); the released final
  step and view writer follow. ``make lp-eco-arcs`` compares the SS view with
  the 1.2 slice's, both written by the same script from the layout tool's
  own extraction (the 1.2 slice's own view, written again, differs by
  0.00 ps).

Runs
----

==================  ===========================================================
run                 result
==================  ===========================================================
``slice_eco_1``     gates on the grandparent nets of their flops' leaves (ICGx2,
                    BUFx8): the queue's mean arrival 30 to 47 ps late, hold WNS
                    -20.6 ps before repair. With the sources moved up the tree,
                    the ingress registers' arrival moved by 20 ps: a BUFx4 trunk
                    buffer above them took the gates' load (+12.6 ps), and
                    ``in_tdata`` arcs moved by up to 20.1 ps. No gate may since
                    hang above a port register.
``slice_eco_2``     with those nets held: ``in*`` arcs within 0.68 ps of 1.2's,
                    every slice port arc within 4.4 ps; but the entries' mean
                    arrival 18 to 27 ps late (the free nets are deep, and a gate
                    and its buffer make two slow stages), and the repair put in
                    1,090 hold buffers (673 functional, 417 shift)
``slice_eco_3``     a branch of the gates' own from the root buffer: even one
                    stage left the queue 23 ps late, and routing the root net
                    again moved ``in_tdata`` arcs by about 6 ps. Dropped.
``slice_eco_4``     as ``slice_eco_2`` with ICGx5 gates and BUFx12f leaf buffers:
                    entries' mean arrival -6.6 to +2.4 ps from 1.2's, ``in*``
                    arcs within 0.4 ps, every slice port arc within 2.6 ps
                    (``crossing_number[7]``), 52 cells added by the gates and 967
                    hold buffers by the repair (548 functional, 419 shift);
                    flow setup +31.3 ps at SS, hold +15.0 ps, cell area
                    3,753 um2 after the repair and 3,677 before it
``slice_eco_5``     as ``slice_eco_4``, and the load multiplexers taken out (below):
                    608 gated flops take their data net, 63 shared inverters
                    give the complements, and 693 cells that drove only the old
                    D pins go; 1,065 hold buffers (652 functional, 413 shift);
                    ``in*`` arcs within 0.40 ps; ``crossing_number[0]`` moves by
                    7.4 ps, since the crossing number registers feed both that
                    output and the queue's address; flow setup +31.3 ps, hold
                    +15.0 ps, cell area 3,675 um2; the chain order file with the
                    1.3 names is written
==================  ===========================================================

From commit 518760b ``make lp-slice`` makes the 1.3 slice this way:

==========================  ===================================================
run                         result
==========================  ===================================================
``slice_lp_signoff_5``      SIGNOFF PASS, 29 checks, in 1,074 s: power
                            14.02 mW, setup +38.8 ps, hold +14.7 ps; 1,910
                            cells added, 1,425 removed, none moved or resized
``top_lp_signoff_6``        SIGNOFF PASS with that slice: 117.27 mW, setup
                            +12.2 ps, hold +12.6 ps
``lp_checks_6``             every own check but the slice's clock report: four
                            spare flops named queue flops as their neighbours,
                            under the 1.2 names, and one of them,
                            ``spare_034_flop``, was left alone on a leaf whose
                            queue flops had all gone to their gates (its leaf
                            buffer then clocks one spare flop every cycle)
``slice_eco_6``             leaves that clock a spare flop keep their queue flops,
                            as port leaves do (14 leaves; 607 flops gated, 123
                            kept), and the spare list is written with the 1.3
                            names; ``in*`` arcs within 0.56 ps at flow level,
                            1,019 hold buffers
``slice_lp_signoff_6``      SIGNOFF PASS, 29 checks, in 1,204 s: power 14.10 mW,
                            setup +38.8 ps, hold +14.7 ps; 1,860 cells added,
                            1,352 removed, none moved or resized; 23,904 placed
                            cells, utilization 55.3%, drop 0.30%, skew 34.0 ps;
                            mutants 29 of 30 and 18 of 20
``top_lp_signoff_7``        SIGNOFF PASS with that slice, 30 checks: 117.92 mW,
                            setup +12.2 ps, hold +12.6 ps, drop 0.85%
``lp_checks_7``             every own check but the slice's clock report: flat
                            timing +12.3 ps at SS and +12.5 ps at FF (1.2's
                            figures), skew 56.0 ps; SRAM 0, behind the ICGx3
                            that took the place of its BUFx8 leaf buffer, is
                            clocked at 235.1 ps at SS against the slice's own
                            budget of 230 ps (1.2: 226.5 ps)
``handoff_13_4``            every 1.2 and 1.3 view written and read back; the block's
                            port arcs within 0.90 ps of 1.2's at SS, 0.58 ps at
                            TT and 0.41 ps at FF; abstracts and pin lists equal
                            to 1.2's; the slice's chains in 1.2's order, the
                            queue flops under their 1.3 names
==========================  ===================================================

The slice's insertion budget
----------------------------

``lp_checks_7`` failed the slice's own clock report: its latest sink at SS
came 5.1 ps over the slice's insertion budget of 230 ps. The runs below, made
in ``build/spu_slice_lp`` with 4 threads, read the tree sink by sink (a
timer session on the routed slice at SS with the slice's functional
constraints, from the clock pin up through every buffer and gate) and mend
it. The clock reports are ``make lp-slice``'s own (``scripts/clock_report.tcl``
on the routed slice, extraction by the layout tool).

==========================  ===================================================
run                         result
==========================  ===================================================
``slice_eco_7``             the SRAM gates ICGx5 in place of ICGx3 (commit
                            d7d8dca). On ``slice_eco_6``'s routed slice, with
                            only the gate swapped, the SRAMs read 222.5 and
                            218.9 ps at SS (x3: 235.1 and 231.1; x4: 226.3;
                            ICGx3 of SLVT: 223.9). Laid out, the latest sink is
                            then a seed buffer flop at 231.0 ps: its branch
                            hangs on ``clknet_3_1__f_clk``, whose BUFx8 drove one
                            buffer in 1.2 and four queue gates besides in 1.3,
                            so that the net's arrival went from 110.9 to
                            119.0 ps and the latest sink below it from 217.6 to
                            231.0 ps; six further gates on ``clknet_3_3__f_clk``
                            took its latest sink from 216.0 to 228.7 ps. The
                            gates had matched their entries' means by loading
                            the nets and so slowing everything below them.
``slice_eco_8``             every gate moved in each round to the best free net,
                            with a net that runs within 4 ps of the budget
                            closed: the gates swing together between three
                            nets for eight rounds (means 186 to 234 ps), hold
                            -6.4 ps after repair. Dropped.
``slice_eco_9``             one gate at a time, each free net tried and timed:
                            one gate alone on a third-level net brings its
                            entry some 25 ps early (184 to 194 ps against
                            218 ps), so all ten gathered on one net until their
                            load made the means late (233 to 239 ps); hold
                            -19.4 ps after repair. Dropped.
``slice_eco_10``            the gates behind one branch buffer, which is tried on
                            each free net in five sizes: BUFx16f on
                            ``clknet_3_3__f_clk``, means +0.5 to +5.2 ps from
                            1.2's (estimated), latest other sink below the
                            net 209.9 ps. Insertion at SS 226.7 ps, skew
                            37.5 ps; but the repair left hold at +7.2 ps on
                            a shift path from ``u_ingress.crossing_number[11]``,
                            whose net is on a port's path and held, into
                            ``g_queue[2].address[5]``, a flop of the latest
                            entry.
``slice_eco_11``            two branches, one for each half of the entries by
                            height (commit c0793d7): BUFx12f on
                            ``clknet_3_1__f_clk`` for entries 0, 2, 4, 5 and 9
                            (means within 3.0 ps of 1.2's), BUFx6f on
                            ``clknet_3_3__f_clk`` for entries 1, 3, 6, 7 and 8
                            (within 4.8 ps); estimated means -4.8 to +1.3 ps
                            from 1.2's. Flow: setup +31.4 ps, hold +11.1 ps,
                            968 hold buffers (559 functional, 409 shift), 113
                            cells added by the gate stage, no routing error.
                            Clock report: insertion 226.0 ps at SS (164.6 TT,
                            131.6 FF), skew 36.8, 24.3 and 19.2 ps; the slice's
                            largest port arc change +6.13 ps at
                            ``crossing_number[2]``, as before.
``slice_lp_timing_1``       ``signoff run signoff/spu_slice_lp.toml --only
                            timing`` on ``slice_eco_11``, 4 cores: SIGNOFF
                            PARTIAL, the eight timing groups pass; setup
                            +38.9 ps, hold +10.6 ps, 452 s
``top_lp_timing_1``         the same on the 1.3 top with that slice: the eight
                            timing groups pass; setup +12.2 ps, hold +12.6 ps,
                            549 s
``lp_checks_8``             ``make lp-checks`` on those two partial runs: every
                            own check passes but the summed drop, which fails
                            because a timing run writes no drop figure (not
                            judged here). Flat timing +12.3 ps setup at SS,
                            +10.6 ps hold at FF (the shift path above, in
                            ``u_slice0``); flat insertion 481.4 ps and skew
                            56.0 ps at SS; port-register means equal to 1.2's;
                            the slice clock report passes; every new gate's
                            enable at least 194.4 ps of slack at SS; SLVT 5.8%
                            of 216,703 cells; 36 chains; reset run
``gates_faults_1``          ``make lp-gates-faults``: an enable given as low to
                            load, an enable net that is not there, a chain order
                            without one renamed flop and an insertion budget
                            of 150 ps each stop the gate stage with their
                            finding; a group over two entries, a group that
                            matches nothing and the tail counter as a group
                            each stop the load-enable finder (7 of 7 caught)
==========================  ===================================================

The full sign-off of this slice and top, with drop, power and the rest, is
that of the release run (run record "Release run 7").

The project's own equivalence step (``tools/equivalence.sh``, 4 threads)
ended INCONCLUSIVE on ``slice_eco_2``'s netlist after its 1,183 s budget, and
again on ``slice_eco_5``'s after 1,251 s: it found no difference, but no
relation between the registers either, and names the queue's registers,
which have no reset, as the cause. The sign-off's own ``equiv`` and ``rtl``
checks prove ``slice_eco_5``'s netlist equal to the synthesized 1.3 netlist
and to the 1.3 RTL (``slice_eco_signoff_2``); those are the proofs that the
1.3 slice stands on.

Not done, and what the next runs need
-------------------------------------

- From ``slice_eco_5`` the gated flops' D pins take the data as the 1.3 RTL's
  registers do: of the 730 queue flops the netlist gives 69 a data net as it
  is and 606 a complement, and 55 take a function of two nets and keep their
  gate; the 67 flops kept on port leaves keep theirs too, and are clocked
  every cycle. The project's own equivalence step stays inconclusive (above).
- The hold repair: most of the 120 endpoints under the 12 ps margin before
  repair are queue flops (111), whose clusters spread around the entry's
  mean. A gate for each cluster, one stage in place of two, may serve better.
- The gate stage's and the load-enable finder's own checks have planted
  inputs (``gates_faults_1``); the finder's checks on a D gate that loads at
  both select values, and on registers that disagree on the load value, have
  none.
