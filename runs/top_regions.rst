Top placement with spine regions
================================

The first placement of the top on the slice's own views (outline 70.416 x
138.78 um), with the new top RTL: port stages for the slice chains, the
pipelined alignment and the header decode at the crossbar input. The spine
still held its registers in placement regions, in bands from the links at the
south end to the bridge at the north end. The stage took 54 s on 4 threads.

The regions covered the whole spine, so every cell outside their groups (most
of the combinational logic) had only the spine's share of the three channels
left to it::

    [INFO GPL-0014] Region name: top-level.
    [INFO GPL-0018] Movable instances area:       1015.060 um^2
    [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
    [INFO GPL-1003] Available Free Area          1227.5195
    [INFO GPL-0107] Timing-driven: repair_design delta area: 1216.832 um^2 (+109.58%)

The logic was pulled away from its registers, and repair strung up to 25
buffers on a path, the worst one from ``u_apb_regs.read_data`` to
``u_apb_bridge.prdata`` at -779 ps against its 892.8 ps bound. With the
stand-in abstract the same regions had held 952 um2 at 78%, which hid the
fault.

We dropped the regions and kept the soft blockages over the strips and the
channels across the slice columns. The pins and the slices' read ports now
place the spine's registers. A trial of the same stage without regions:

=============================  ================  ================
figure at SS (4_2_place)       regions           no regions
=============================  ================  ================
worst setup slack              -5406 ps          -95.8 ps
total negative setup slack     -3661 ns          -1.73 ns
cell area                      11156 um2         2947 um2
utilization (flow)             80.7%             73.3%
=============================  ================  ================

The remaining misses without regions lie inside ``u_timebase``: the crossing
counter's 12-bit add after the slot counter compare, a ripple of full adders.
