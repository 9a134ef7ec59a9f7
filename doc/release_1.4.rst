Arowana-SPU release 1.4
=======================

Release 1.4 is a compact derivative of 1.3 for a chip with less room. It has
the ports and pin names of 1.3, and ID reads 0x5350_0014. Its function is
1.3's with two repairs (Repairs), which 1.0 to 1.3 do not have. Both levels
are laid out afresh from the 1.4 RTL in at least 15% less area. The
slice is 65.232 x 126.36 um (8,243 um2) and the block 178.578 x 521.64 um
(93,153 um2), where 1.3's are 70.20 x 138.24 um and 188.514 x 585.36 um.

Release 1.4 is not a drop-in for 1.3. Its outline, every pin position, its
port timing, its scan chain order and its power grid joins are new, so a
chip that takes it in place of 1.3 redoes its floorplan, routing and timing
around the block (integration notes, Release 1.4 views). Releases 1.0 to 1.3
stay rebuilt and signed off unchanged.

The sign-off configurations are ``spu_slice_compact`` and
``spu_top_compact``. Each has the locked limits of its level, with goals on
die area (8,248 and 93,796 um2, 1.3's less 15%, rounded down) and on power
(1.3's 14.11 and 117.98 mW). Neither has a frozen table, since the outline
and the pins are new by design.

Release 1.4 is commit de4732b. Its release run, ``release_9``, made
``make signoff`` and then ``make handoff`` from a clean checkout of that
commit with all ten configurations in 9,123 s (2 h 32 min) on an otherwise
idle machine, gave SIGNOFF PASS on every configuration with every own check
passing, and rebuilt 1.0 to 1.3 byte for byte (run record "Release run 9").
Its compact layouts equal those of the development runs named below (run
record "Release 1.4 repairs"), so their figures stand for both.

Repairs
-------

1.4 differs from 1.3 in these points alone, each a patch in ``eco/1.4``:

- The correlator stops in cycle 28 of every crossing, whether or not a
  crossing follows (specification, Correlator). In 1.3 a crossing that no
  crossing followed ran until every seed was compared, and at a short read
  latency with two-cycle seeds its header could be queued after its read,
  so the crossing went out missing. A crossing that had more seeds than 28
  cycles serve, with an empty slot after it, now stores the stubs of those
  cycles and flag 45, as it would with a crossing after it.
- The top closes each ``in<N>_tready`` in the cycle in which its slice's
  row reset falls, so no word is taken at the first edge at which the slice
  samples its reset low (interface, Stream ready and reset).
- The RTL carries invariant assertions, quiet until a reset and outside
  synthesis.
- The slice's constraints derate the SRAM's setup and hold checks by 10% at
  every corner, as its delay arcs are, and stop when the SRAM's cell is not
  loaded. In 1.0 to 1.3 only the delay arcs are derated.

The 1.4 RTL is proved equal to 1.3's register by register at both levels
with the repair patch applied to the 1.3 reference, and the top differs from
1.3 as released at the eight ready ports and ID alone (``make
cp-equivalence-rtl``). The tests ``least_latency_end`` and ``ready_reset``
fail on 1.3's RTL and pass on 1.4's (run record "Release 1.4 repairs").

Utilization
-----------

The compact slice does not stand at the specification's 54% utilization,
and it is not meant to. The same cells cannot stand at 54% in 15% less area:
the compact core of 7,833.5 um2 at 54% leaves about 2,826 um2 for cells
beside the SRAMs' 1,404 um2, and the 1.4 netlist laid out needs about
3,590 um2. The compact slice is therefore laid out at 64% and held to its
own window of 56% to 66%, set in its own configuration (specification,
Sizes). Releases 1.0 to 1.3 keep 54% and their window of 46% to 56%, which
is not widened.

===============================  ==================  ==================
figure                           1.3                 1.4
===============================  ==================  ==================
slice die                        9,704 um2           8,243 um2
slice utilization, routed        54.9%               63.6%
block die                        110,349 um2         93,153 um2
channels between rows            10.80 um            5.40 um
===============================  ==================  ==================

The utilization figures are those of the project's own check (runs
``compact_checks_1`` on release_7's 1.3 layouts and ``compact_checks_4``);
the sign-off counts the compact slice at 64.0% with its taps.

Sign-off
--------

======================  ===========  ===========  ==========  ============  ============
configuration           checks       setup (SS)   hold (FF)   power (TT)    die
======================  ===========  ===========  ==========  ============  ============
``spu_slice_compact``   28 passed    +49.4 ps     +13.5 ps    13.72 mW      8,242.7 um2
``spu_top_compact``     29 passed    +45.6 ps     +16.0 ps    114.74 mW     93,153.4 um2
======================  ===========  ===========  ==========  ============  ============

Both gave SIGNOFF PASS (runs ``cp_slice_signoff_4`` and
``cp_top_signoff_3``), under every goal. Every own check on the compact top
with the compact slice in all eight positions passed (``compact_checks_6``):
flat timing setup +45.5 ps at SS and hold +13.6 ps at FF in the functional
mode, +464.0 ps setup in shift; clock insertion 482.0 ps and skew 47.2 ps at
SS; summed drop 1.11% (VDD) and 1.24% (VSS); SLVT 6.4% of 206,041 cells;
every chain shifted through (4 of the slice alone, 36 of the block); and
the four-state reset simulation. The sign-off's mutant draw of the slice
catches 29 of 30 and 15 of 20 in control logic (at least 70%): the three
control survivors beyond 1.3's lie in logic that the stop in cycle 28 leaves
unread (verification notes, Release 1.4).
The 1.4 RTL's proof against 1.3 is given under Repairs.

Power
-----

At TT on the sustained workload, as the sign-off counts it:

==============================  ===========  ===========  ===========
level                           1.3          1.4          goal
==============================  ===========  ===========  ===========
slice                           14.11 mW     13.72 mW     14.11 mW
block                           117.98 mW    114.74 mW    117.98 mW
==============================  ===========  ===========  ===========

The slice's smaller clock tree draws less, and so do its flops' clock
pins. The integration notes (Release 1.4 views, Power) give both levels by
class for the layouts before the repairs (run ``handoff_14_6``), within
0.05 mW of these.

Hand-off
--------

``make handoff-14`` writes the 1.4 views of both levels into
``build/handoff/1.4`` and reads each back, as the hand-off of 1.3 does. The
folder holds the same files as 1.3's:

=============================================  ==================================================
file                                           contents
=============================================  ==================================================
``spu_top.gds``, ``spu_slice.gds``             layouts; the top's holds the slices
``spu_top.lef``, ``spu_slice.lef``             abstracts with the compact outlines
``spu_*_{ss,tt,ff}.lib``                       timing models, each corner written alone
``spu_top.v``, ``spu_slice.v``                 final netlists
``spu_*_{ss,tt,ff}.spef``                      the sign-off runs' parasitics by corner
``spu_*_{func,shift}_{ss,tt,ff}.sdc``          constraints by mode and corner, plain SDC
``spu_*_scan_chains.txt``                      the order of every scan chain
``spu_*_pins.csv``                             every signal pin's edge, layer and offset
``spu_*_spares.tsv``                           every spare cell, its place and state
``manifest.txt``                               every file and its checksum
``checks/``                                    the read-back checks and the comparisons with
                                               1.3's views
=============================================  ==================================================

Each level is compared with 1.3's views. Both abstracts keep every pin
name, direction and use of 1.3, which the hand-off requires, and every pin
of both levels has moved, which it lists (``checks/abstract_spu_*.txt``). The timing models have 1.3's pins and arcs
at SS, TT and FF, and every table differs from 1.3's, each listed with no
limit on the values (``checks/liberty_spu_*_*.txt``). The chains keep their
scan ports and clocks, and every chain's order is new. The release run
wrote and read back all 53 files in 806 s inside ``make signoff``, the
slice's plain SDC with the SRAM's check derates, and ``make
handoff-14-faults`` caught a renamed pin, a pin turned round and a removed
arc (``release_9``; run records "Release run 9" and "Hand-off of release
1.4").

Layout
------

- Slice: the released slice scripts on the 1.4 netlist with the compact
  outline (1,168 sites by 460 rows), its own pin order for the new height
  and its own clock tree script, since the RTL gates each SRAM's clock. The
  spare stage of 1.2 then places 427 spares in 31 clusters.
- Top: the released top scripts with eight compact slices, 5.4 um channels,
  the 40 um spine and the spare grid scaled to the new rows (623 spares in
  47 clusters). The bump pattern keeps 1.3's pitch and columns' spacing on
  the smaller die, 40 pads a rail.
- No ECO stage of 1.3 runs: every 1.3 clock gate is in the RTL from
  synthesis on.

Open and known weaknesses
-------------------------

- Release 1.4 is not a drop-in for 1.3. A chip that holds 1.3 must redo
  its floorplan, its routing to the block, its bump pattern, its port
  timing and its scan patterns.
- The slice stands about ten points over the specification's 54%
  utilization, so a later ECO has less room than in 1.3, and the slice has
  427 spares (1.93% of its placed cells) where 1.3's has 489.
- The block has 40 bump pads a rail where 1.3 has 48 (VDD) and 44 (VSS).
  Each pad carries more current, and the top's static drop rises from
  0.85% to 0.95%.
- The bench never holds more than 8 of the write queue's 10 entries, so the
  queue's assertion and the links are not seen at 9 or 10 entries, which
  the specification's worst case reaches.
- Three control mutants of the slice's draw survive that no test can catch:
  the write enables of seed-buffer entries 27 and 31 and the reset value of
  the correlator's cycle count. With the stop in cycle 28 no seed from
  entry 27 on is compared, and the count's reset value only matters before
  the first hand-over. This rests on reasoning, not on a proof.
- The slice's own ``in_tready`` still falls one edge after the slice first
  samples its reset low. The top masks it, so a chip that used the slice
  alone would have to do the same.
- What is open at 1.0 to 1.3 stays open. The SRAM model's typical-only
  timing and the specification's 3 mW an SRAM still make every figure that
  rests on them an estimate.
