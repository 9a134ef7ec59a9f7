ECO 2 on the spare top, in metal only
=====================================

ECO 2 adds STATUS[15:8] (each link's sampled enable ANDed with aligned) and
changes ID to 0x5350_0012 (release 1.2). It runs on ``spu_top_spare`` as
``make`` rebuilds it, at 4 threads: synthesis of the 1.2 patched RTL, a search
of the spare top's netlist for nets that already compute what the patch
needs, the mapping and routing, and a final stage that writes the database
without touching the fill. No cell is added, removed, moved or resized.

The change
----------

The RTL change lies in the read multiplexer of the register block: the read
data register's bits 15:8 take a new term on a STATUS read, and bits 0, 1 and
4 change on an ID read. The patch (``flow/spu_top_eco2/patch.tcl``) states it
in spare functions, per flop, from the RTL's difference; the equivalence
step then proves the whole netlist against the 1.2 RTL. The synthesis of the
1.2 RTL (11,858 cells) is the sign-off's reference netlist and is not copied
into the layout.

Mapping
-------

- Decode: the spare top's netlist already holds a STATUS read and an ID read
  (word 2 and word 0 with no write), each several times over, buffered.
  ``scripts/eco_find_nets.py`` evaluates every net whose cone ends at the
  address and write flags over all 2,048 values and finds 14 such nets; the
  mapping taps the one with the most setup slack at SS: ``net17643``
  (STATUS read, complement, 225.5 ps), ``net8168`` (ID read, 309.7 ps) and
  ``_04577_`` (ID read, complement, 196.7 ps).
- Two gates make the STATUS read while aligned in both polarities (OR2,
  NOR2).
- The eight enables leave their links through a spare BUFx4 placed at the
  link and are repeated once on the way by a spare buffer: the links sit
  300 um south of the register block. The two AO22 bits take an inverter at
  the register block.
- At the read data flops, where an inverter drove the D pin (bits 0, 8, 9,
  11, 12, 14, 15, and bit 1 behind a buffer), the new gate takes the
  inverter's input and inverts itself: OAI21 for STATUS bits, NOR2 for ID
  bit 0, NAND2 for ID bit 1. The replaced inverter's input moves to the
  nearest tie-low. Behind a buffer the new gate takes the old D (AO22 for
  bits 10 and 13, OR2 for ID bit 4).
- 31 spares used: 12 BUFx4, 4 BUFx2, 6 OAI21, 2 AO22, 2 NOR2, 2 OR2, 1 NAND2,
  1 INVx1, 1 INVx2; 8 inverters replaced; 83 nets touched, each with its
  wires taken off and routed again on M2 to M7.
- The stage ends with the layout tool's slew and load check at SS on the
  routed result and stops on any violation, since the base layout had none.

.. image:: ../doc/images/spu_top_eco2.png
   :width: 120

The spine after ECO 2 (``make eco2-picture``, drawn from the DEF of run
``release_4``, which is the same as this run's): the 31 spares in use in red,
free spares in green and blue (flops), and in orange the 31 nets that ECO 2
created (named ``eco2_``); the other 52 of the 83 touched nets, existing nets
that gained or lost a pin, are not drawn. The long wires carry the links'
enables from the link rows (bottom) to the register block (top).

Trials while the stage was written
----------------------------------

Each trial ran the mapping and routing on the same spare top and was timed
in the layout tool at SS with its own extraction. Old slack at the read data
flops was +26.7 ps (bit 0) to +139.5 ps (bit 14).

=====================================================  =============  ==================
mapping                                                worst slack    at
=====================================================  =============  ==================
new gates after the old D, at the mean of their pins   -220.6 ps      bit 12
the gate at each flop first                            -96.8 ps       bit 15
 (the decode on the address flops, whose outputs had
 26 to 50 ps, cost them 60 to 80 ps)
inverters replaced by OAI21 and NOR2                   -42.3 ps       bit 13
decode taken from existing nets, enables buffered      -13.7 ps       bit 1
finer spare grid at the register block, gates on the   -19.7 ps       bit 1
 old paths mapped first, least slack first
bit 1's inverter and buffer replaced by a NAND2        +11.0 ps       bit 0
every enable through a BUFx4 at its link, one          +12.2 ps       bit 0
 repeater on the way, the AO22s' inverters at the
 register block
=====================================================  =============  ==================

The mapping with +11.0 ps went to a first sign-off run, ``eco2_signoff_1``,
which failed electrical on slew: the enables' 300 um wires, driven by a
BUFx2 or an inverter, reached 0.66 ns against the 0.32 ns limit at SS, on 10
pins. The run was stopped there. A BUFx4 alone left one pin at 0.3204 ns, so
each enable now has a repeater, and the edit stage checks slew and load
itself.

Each fix followed from the worst path of the trial before: the first placed
the AO22 of bit 12 46 um from its flop; the second loaded the address flops
with long wires to decode gates; the third and fourth left a slow gate after
a slow old path. The finer grid changed the spare top (see the spare record).

Times
-----

ECO 2's own stages take 12 s (net search 6.5 s, mapping, routing and the slew
check 4.5 s, final 0.9 s), and its GDS 35 s, against 25 s for ECO 1's layout
stages and 78 s for the whole top's.

Checks
------

- Equivalence of the ECO 2 netlist with the 1.2 patched RTL
  (``make eco2-equivalence``): EQUIVALENT, 6.7 s.
- Own checks (``make eco2-checks``): flat timing, clock report with the
  spare flops, SLVT share, utilization, scan shift through all 36 chains, and the four-state reset with ID and STATUS[15:8] pass; the same
  reset run with those settings fails on the spare top's netlist, which reads
  ID 0x5350_0001.

Sign-off
--------

- ``eco2_signoff_1``: stopped after electrical failed on slew (above); slack,
  frozen, equivalence, bench and LVS had passed.
- ``eco2_signoff_2``: SIGNOFF PASS, 30 checks, with ``--record``. Setup
  +12.2 ps at SS (the ECO 1 path from LINK_ENABLE to the links' data gates,
  unchanged), hold +12.6 ps at FF. Frozen holds ports, pins, pin order,
  outline, clock tree and base layers against the spare top with no
  exception; the goals read 0 cells added, removed, moved and resized, and 86
  nets rerouted (at most 170). The mutant draw on the 1.2 RTL passes with
  1.0's survivor; the gate-level runs of both chains, with the new STATUS and
  ID runs, pass on the ECO 2 netlist.

::

    PASS  electrical   13 of 13 items passed, 88 s
    PASS  slack        36 of 36 items passed, 89 s
    PASS  frozen       6 of 6 items passed, 96 s
    PASS  gatesim      24 of 24 items passed, 604 s
    PASS  mutants      2 of 2 items passed, 1246 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS spu_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
