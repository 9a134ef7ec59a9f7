# RELEASE 1.4 COMPACT SLICE
# Read after the released slice settings (SLICE_SETTINGS), in every stage of the compact slice

# CONSTRAINTS
# The released constraints with the SRAM's timing checks derated as its delay arcs are
set func_constraints constraints/spu_slice_compact_func.sdc
set shift_constraints constraints/spu_slice_compact_shift.sdc

# FLOORPLAN
# A core of 1168 sites by 460 rows inside the released 1.08 um margin gives a die of 65.232 x 126.36 um
# (8,243 um2), under the 8,248 um2 goal; derived in the floorplan notes. The derivative stands near 64%, not
# the specification's 54%, and is held to its own window.
set core_sites 1168
set core_rows 460
set target_utilization 0.64
set utilization_window {0.08 0.02}     ;# below and above the target before routing, as the released window stands about 54%
set aspect_ratio 1.97
set pin_order_file flow/spu_slice_compact/pin_order.csv

# PLACEMENT
set place_density 0.70

# CLOCK TREE
# The RTL gates each SRAM's clock; the gate takes the SRAM leaf buffer's place, at the queue gates' size
set ram_gate_master ICGx5_ASAP7_75t_L
