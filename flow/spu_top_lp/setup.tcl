# RELEASE 1.3 TOP SETTINGS
# The 1.3 block is the 1.2 block's routed layout, changed in metal alone, with the 1.3 slice in its eight slots: the
# top's own logic differs from 1.2's only in ID, and every cell, the clock tree and each port's wiring stand, so
# the block's port timing is 1.2's wherever it does not run into a slice.
source flow/spu_top/setup.tcl
set base_dir [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/spu_top_eco2"}]
file mkdir $build_dir/reports

# ID
# ECO 2 took ID's bit 0 from 1 to 0 with the spare gate id_0, NOR2(id_read, X) on read_data[0]'s D pin, where X is
# the input of the inverter that fed that pin before (the 1.1 read multiplexer's bit 0, which is 1 on an ID read).
# 1.3 wants that bit 1 again (0x5350_0012 to 0x5350_0013): the gate's id_read input moves to a tie-low, and
# NOR2(0, X) is 1.1's NOT X. Bits 1 and 4 keep ECO 2's gates.
set id_gate id_0
set id_gate_pin A
