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
set queue_arrival_tolerance 3.0     ;# ps, the entry's mean clock arrival against 1.2's
set queue_wire_delay 0.3            ;# ps per um from a tree net's driver to the gate, a rough M4 to M5 figure
# Ports whose registers the queue gates may move the clock of: the test and reset inputs and the chains' ports
set unprotected_ports {scan_en test_mode rst_n scan_in* scan_out*}
# The inverter that gives a data net's complement to the entries' flops of that net
set queue_data_inverter INVx3_ASAP7_75t_L
