Top route, run 1
================

The top from placement to GDS on the slice's own views, with scan stitched by
clock domain and no placement regions. Chains 32 to 34 took 998, 998 and 999
``clk`` flops and chain 35 the 83 ``pclk`` flops; the 64 port stages stayed
plain. Placement, tree, route, ECO, final and GDS took 147 s in all.

Two faults remained after the ECO stage::

    scan_in[35] (input port clocked by clk) to u_apb_bridge.write_data[6]$_DFF_P_/SI (pclk)
      357.12  840.58 ^ input external delay
     892.80  892.80   max_delay
                -54.00   slack (VIOLATED)

    violation type: Metal Spacing  srcs: net:scan_in[6] inst:u_slice3   on Layer M4
    violation type: Metal Spacing  srcs: net:scan_out[30] inst:u_slice7 on Layer M6
    violation type: Metal Spacing  srcs: net:scan_out[25] inst:u_slice7 on Layer M4

- Chain 35 runs through ``pclk`` flops, but the functional constraints timed
  every scan port against ``clk``. Its input thus crossed from ``clk`` to
  ``pclk`` under the 892.8 ps bound, with 357 ps of input delay counted from the
  mean ``clk`` arrival of 483 ps. The ports of chain 35 are now timed against
  ``pclk`` in both modes, at 40% of its period, as the other chains are against
  ``clk``.
- The top and bottom rows of slices reach the die's edges, and pins were placed
  on the north edge right beside the slice corners. North and south pins now
  keep 1 um clear of the spine's edges.

=============================  ==========  ==========
figure (flow, SS and FF)       run 1       run 2
=============================  ==========  ==========
setup slack after ECO          -54.0 ps    0.1 ps
total negative slack           -2.92 ns    0
hold slack after ECO           12.9 ps     13.7 ps
router violations              3           0
cell area                      3267 um2    3282 um2
=============================  ==========  ==========

Run 2 is the layout that went to sign-off (run record "Top sign-off, run 1").
Its clock tree reached the top's ``clk`` registers at 452 to 478 ps at SS and
the slice clock pins at 258 to 268 ps, so with the 150 to 196 ps inside the
slice from its timing view the registers of both levels lie within about
70 ps.
