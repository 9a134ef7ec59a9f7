# RELEASE 1.3 SLICE SETTINGS
# The released slice settings, and those of the stages that put the 1.3 gates into the routed 1.2 slice
source flow/spu_slice/setup.tcl

# Each SRAM's clock gate takes the place of the SRAM's own leaf buffer of 1.2, in the same place, and is of the
# tree's threshold flavour. It is sized up from the netlist's x1 to x5, the size of the queue gates, so that the
# SRAM's clock arrives within the slice's insertion budget of 230 ps at SS: behind an x3, the SRAMs' arrivals were
# 235.1 and 231.1 ps (run lp_checks_7); with x5 put in its place on that routed slice, 222.5 and 218.9 ps.
set ram_gate_master ICGx5_ASAP7_75t_L

# QUEUE GATES ON THE 1.2 SLICE
# The deskew queue's entries, each gated by an x5 gate of the tree's flavour that drives a leaf buffer for about
# every leaf's worth of the entry's flops
set queue_entries 10
set queue_gate_master ICGx5_ASAP7_75t_L
set queue_leaf_buffer BUFx12f_ASAP7_75t_L
set queue_leaf_size 20
# The slice's insertion budget at SS, and the margin below it that a tree net's latest sink other than the queue's
# keeps for the net to take the queue gates' branch: 1.2's routed arrival with the change that placement estimates
set insertion_budget 230.0
set insertion_margin 4.0
# The queue gates' branches, each a buffer at its gates' centre, and the sizes tried for it, the first placed
set queue_branches 2
set queue_branch_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
# Ports whose registers the queue gates may move the clock of: the test and reset inputs and the chains' ports
set unprotected_ports {scan_en test_mode rst_n scan_in* scan_out*}
# The inverter that gives a data net's complement to the entries' flops of that net
set queue_data_inverter INVx3_ASAP7_75t_L
