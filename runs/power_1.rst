Power recovery
==============

Release 1.2 signs off at 18.98 mW a slice and 156.98 mW for the block, at TT
on the sustained workload, in run ``release_4``. Before any 1.3 change we
broke both figures down by class and by unit, with each clock gate's open
ratio and each register group's load ratio, from that run's sign-off folders
(``build/signoff/spu_slice_spare`` and ``build/signoff/spu_top_eco2``) and
the 1.2 final netlists. ``make power-breakdown-12`` writes the reports
(``scripts/power_breakdown.py``, one report per level in ``build/power``).
The 1.3 sign-off folders (``spu_slice_lp``, ``spu_top_lp``) were then read
the same way with no change to the script, and ``make power-breakdown-13``
prints 1.3 beside 1.2. Every figure here is an estimate in the sign-off's
sense, since the SRAM model is typical-only and its power is what its Liberty
and the added figure state.

How the figures are made
------------------------

- The sign-off counts each SRAM twice over. The power script reads the
  SRAM's Liberty, whose clock pin draws 1.345 pJ on every clock edge with no
  condition on the enable (3.016 mW per SRAM on an ungated clock), and the
  sign-off then adds the requirements' 3 mW per instance at full rate. The
  script takes the added part as ``power_mw`` less the sum of the power
  table, checks that it is 3.000 mW per SRAM, and shows both parts.
- At the top, the power script reads each slice's timing view, which has no
  power data, so the table gives the eight slices 0 W. The sign-off adds
  each slice's ``power_mw`` from the slice's own run (its report names the
  file, and the script checks it is the same file):
  8 x 18.983 + 5.122 = 156.984 mW.
- The flop and SRAM clock-pin share comes from a second run of the
  sign-off's own power steps in the timer, with the same libraries, layout,
  parasitics and activity. Its first pass reproduces the sign-off's table
  exactly at every flop and SRAM. Then every pin of those cells but the clock
  pin is set to zero toggles, with its static probability kept, and the
  internal power that is left is the clock pin's.
- Registers, clock gates and macros take their unit from the hierarchical
  name. A clock buffer or gate takes the unit of the registers below it when
  they all belong to one unit. Every numbered cell takes the unit of the
  registers its outputs reach through logic, at data and enable pins. Where
  that is not one unit, it takes the unit of the registers that drive it.
- Open ratio: the gated clock's toggle rate over the gate's clock pin's.
  Load ratio of an ungated flop: one less the static probability of the
  holding value of its load enable. The enable is the net of the data pin's
  cone that holds the state at one value whatever the other leaves do. Where
  the cone has no such net, the output's changes per cycle are a lower bound.

Every run checks that its classes add up to ``power_mw`` within 0.5%, and
stops on a missing file, figure or line. All four came out at 0.000%.
``make power-breakdown-fault`` plants three faults in a copy of the 1.2 slice
folder, and the script stops with exit status 1 on each of them: a power table
cut in mid-line, one cut to 1,000 whole lines, and a report without
``macro_power_mw``.

1.2 breakdown
-------------

Slice, by class, with 1.3 beside it:

====================================  ========  ========
class (mW)                            1.2       1.3
====================================  ========  ========
SRAM, added 3 mW each                 6.000     6.000
SRAM, clock pins (Liberty energy)     6.031     2.059
SRAM, other pins and leakage          0.282     0.274
clock tree buffers and inverters      1.754     1.524
clock gates (128 in 1.2, 140 in 1.3)  0.053     0.073
flop clock pins                       2.974     2.218
register internal, rest of the flops  0.473     0.506
combinational logic                   1.393     1.422
leakage RVT, LVT, SLVT                0.024     0.024
all, equal to ``power_mw``            18.983    14.100
====================================  ========  ========

The cells of the slice take 6.67 mW in 1.2. Of that, the flops' clock pins
take 2.97 mW and the clock tree 1.75 mW. Together with the SRAM clock pins and
the gates, clocks come to 10.81 mW of the 18.98. Leakage is 0.02 mW, so Vt
swaps have almost no leakage to recover. In the workload that the sign-off
reads, each SRAM's ``ce_in`` is high in 34.1% of cycles (9.6 of 28), and
``we_in`` in 14.2%. That is below the 13 of 28 of a full crossing. The
probabilities are averages over the whole run, and the savings below are
figured from them, as the sign-off's power is.

Slice, by unit. The last column shares the clock buffers that serve several
units out by the clock pins under each buffer:

================================  =====  =======  =======  ============
unit (mW)                         flops  1.2      1.3      1.2, + tree
================================  =====  =======  =======  ============
ingress                           186    0.350    0.350    0.454
unpacker                          439    0.776    0.776    0.996
seed cluster buffer               1024   0.317    0.302    0.321
correlation cluster buffer        1024   0.342    0.342    0.347
correlator                        579    1.960    1.967    2.253
window register (slice level)     28     0.037    0.037    0.054
formatter                         144    0.223    0.251    0.308
deskew write queue                742    1.286    0.430    1.554
deskew SRAMs                      0      12.347   8.346    12.347
deskew rest                       116    0.224    0.231    0.288
spare cells                       21     0.028    0.028    0.043
clock tree, several units         0      1.076    0.985    -
feedthroughs, ties, scan enable   0      0.000    0.037    0.000
unattributed logic                0      0.016    0.016    0.016
================================  =====  =======  =======  ============

The buffers' read multiplexers count under the correlator, which registers
their output. The write queue holds the ten entries and their pointers.
The SRAM line holds the macros and the clock buffer that feeds only them.

Top, by class: the top's own cells, and the slices as their runs give them:

====================================  ========  ========
class (mW)                            1.2       1.3
====================================  ========  ========
eight slices, their own figure        151.862   109.327
clock tree buffers and inverters      1.544     1.544
clock gates (58)                      0.048     0.048
flop clock pins                       1.574     1.574
register internal, rest of the flops  0.331     0.331
combinational logic                   1.597     1.597
leakage RVT, LVT, SLVT                0.028     0.028
all, equal to ``power_mw``            156.984   114.450
====================================  ========  ========

Top, by unit. Repeaters are the buffers and inverters on data nets. They
count with the unit of the registers that they drive or that drive them.
The buffers on the ``in*`` streams have no register on either side, so they
stand on a line of their own:

=======================================  =====  =======  =======  ===============
unit (mW)                                flops  1.2      1.3      1.2, repeaters
=======================================  =====  =======  =======  ===============
row stages                               912    1.452    1.452    0.697
crossbar                                 552    0.671    0.671    0.109
output links                             600    1.350    1.350    0.544
register block (registers and bridge)    678    0.163    0.163    0.005
timebase                                 295    0.380    0.380    0.010
sequencer                                53     0.096    0.096    0.017
reset synchronizers                      4      0.004    0.004    0.000
scan port stages                         64     0.127    0.127    0.000
eight slices                             0      151.862  109.327  -
spare cells                              10     0.014    0.014    0.000
clock tree to the slices' pins           0      0.055    0.056    -
clock tree, several units                0      0.715    0.715    -
input streams' repeaters, ties           0      0.094    0.094    0.094
unattributed logic                       0      0.001    0.001    0.001
=======================================  =====  =======  =======  ===============

Clock gates, open ratio in the workload (1.2, and the gates that 1.3 adds):

=============================================  =====  =====  ==========
gate group                                     gates  flops  open ratio
=============================================  =====  =====  ==========
seed and correlation buffer entries            128    2048   0.0082
crossbar banks                                 8      552    0.3966
row read data                                  4      520    0.3970
link data                                      8      512    0.4518
register block (counters, windows, others)     29     652    0.005-0.094
row windows and numbers                        8      320    0.034-0.043
timebase arrival numbers                       1      96     0.1323
1.3: deskew queue entries                      10     607    0.0285
1.3: SRAM clocks                               2      0      0.3414
=============================================  =====  =====  ==========

Large ungated groups in the 1.2 slice:

=======================================  =====  ==============================  ===========
register group                           flops  load ratio                      clock pins
=======================================  =====  ==============================  ===========
deskew write queue entries               730    0.0285 (727 of 730 found)       0.937 mW
correlator view registers                191    no enable; changes 0.19         0.245 mW
nearest select (``near_*``)              127    no enable; changes up to 0.24   0.163 mW
ingress port and word data, numbers      156    no enable; changes up to 0.14   0.203 mW
unpacker stage registers                 135    no enable; changes up to 0.07   0.179 mW
deskew read data                         64     0.398 (enable net)              0.082 mW
=======================================  =====  ==============================  ===========

The view registers' valid (``view_valid``) is high in 52.6% of cycles, and
the ingress and unpacker stage valids in 30.7%. Of the slice's 4,303 flops,
2,255 are ungated, and they draw 2.95 of the 2.97 mW on flop clock pins.
At the top, 154 ungated flops of the timebase never change through the
workload (0.21 mW on their clock pins). Neither do the 64 scan port stages
(0.09 mW), which carry only the scan chains.

Levers
------

The table points to these, in order of size:

- SRAM clocks gated with each SRAM's access: 6.03 mW of clock-pin energy
  with the enable high in 34.1% of cycles, so about 3.97 mW a slice, 31.8 mW
  for the block. The saving rests entirely on the SRAM model's clock-pin
  energy (1.345 pJ on every edge, no enable condition). 1.3 measures 3.98 mW
  less on the SRAMs, and the two new gates are open 34.1% of cycles.
- The deskew write queue, 730 flops loaded 2.85% of cycles each: 0.94 mW on
  clock pins, and its share of the shared clock buffers adds 0.27 mW. 1.3
  gates 607 of the 730 (the rest share a clock leaf with a port register or
  a spare flop, which the 1.3 slice leaves as in 1.2) and takes the unit from
  1.29 to 0.43 mW; the slice's clock tree is 0.23 mW smaller. The slice laid
  out again in ``slice_lp_signoff_4`` gated all 730 and read 0.25 mW.
- Pipeline registers while their valid is low: the view registers, the
  nearest select, and the ingress and unpacker stages together hold 0.79 mW
  of clock pins, of which gating on their valid would save at most about
  0.46 mW, less the gates' own power. This is the next lever if a level
  needs more.
- At the top, the idle timebase registers and scan stages (0.30 mW), and the
  repeaters of the row stages and links (1.24 mW), which switch with the
  data. Neither moves the block much beside eight slices.

Result: 1.3 reads 14.100 mW a slice (-25.7%) and 117.921 mW for the block
(-24.9%), against the goals of 16.13 and 133.43 mW. The slice's cells drop
from 6.67 to 5.77 mW; the slice laid out again had read 13.666 mW. The top's own cells stay at 1.2's 5.122 mW, since the
1.3 top is the 1.2 block's layout changed in metal (one input pin); the top
laid out again in ``top_lp_signoff_4`` had read 5.038 mW.

What did not add up or was not attributed
------------------------------------------

- The classes add up exactly at all four. Not attributed: 87 cells in the
  1.2 slice (0.016 mW) and 22 at the top (0.001 mW), whose logic has
  registers of several units on both sides. The clock buffers that serve
  several units (1.076 mW slice, 0.715 mW top) are shared out by clock pins
  only in the "+ tree" column.
- The load ratio is found in the netlist, not in the RTL. For groups where
  only some flops have an enable net in the cone, the figure rests on those,
  and it moves between the 1.2 and 1.3 netlists even where the RTL is the
  same. For example, the nearest select's ``stub`` reads 0.556 in 1.2 and
  0.458 in 1.3 (31 of 32 flops in both), and the unpacker's ``first_corr``
  0.145 (42 of 42) and 0.130 (21 of 42). The large groups above have an
  enable net for nearly every flop, or are given as changes per cycle.
- The 1.3 figures read the sign-off folders of runs ``slice_lp_signoff_6``
  and ``top_lp_signoff_7`` (``power_mw`` 14.100 and 117.921 mW) with the
  netlist that each run wrote from the layout it read. They are development
  runs, not a release run. The release slice differs from theirs in its
  clock tree (larger SRAM gates, the queue gates on two branch buffers; run
  record "Release 1.3 slice as an ECO of the 1.2 slice"). The breakdown of
  release run ``release_7``'s sign-off folders reads 14.108 mW a slice
  (-25.7%) and 117.984 mW for the block (-24.8%). By class it differs from
  the table above only in the clock tree buffers and inverters, 1.535 mW on
  452 cells (+0.011), and in the logic, 1.419 mW on 18,960 cells (-0.003);
  the top's own cells stay at 5.122 mW.
- Not read: other corners and modes, since the power check is at TT,
  functional mode only, and glitch power, since the activity comes from a
  simulation without cell delays.
