Slice hold margin, 12 ps
========================

The flow's hold margin went from 5 to 12 ps in every repair stage (clock
tree, route and ECO), and the slice was rebuilt from the floorplan. We checked
the layout with ``--only slack,clocks,electrical`` before the next whole run.
It took 194 s and at most 1.0 GB. Verdict: SIGNOFF PARTIAL, all three checks
passed.

::

    setup/func/SS   0.02694 ns   u_correlator.view_seed_address[1]$_DFF_P_/QN to u_correlator.u_select.near_eligible[1]$_DFF_P_/D
    hold/func/FF    0.008522 ns  rd_addr[8] to u_deskew.read_address[8]$_DFF_P_/D
    hold/func/SS    0.031736 ns  u_correlator.look_below[29]$_DFFE_PP_/QN to u_correlation_buffer.g_half[0].g_entry[5].entry_data[12]$_DFF_P_/SI

=========================  ==========  ==========
figure                     run 2       12 ps
=========================  ==========  ==========
setup slack (SS)           25.0 ps     26.9 ps
hold slack (FF)            2.7 ps      8.5 ps
cell area                  3296.2 um2  3336.4 um2
utilisation (flow)         53.5%       53.9%
=========================  ==========  ==========

The worst hold path starts at the ``rd_addr`` input, whose minimum input delay
is 0 in the slice's budget set. The row stage that drives it at the top adds
its own clock-to-output, so the margin at the top is larger than this.
