source flow/handoff/common.tcl
source flow/handoff/ports.tcl
set corner $::env(HANDOFF_CORNER)
set name ${level}_[string tolower $corner]

read_timer_liberty $corner
read_verilog [file join $handoff_dir $level.v]
link_design $level
read_spef [signoff_spef $corner]

# Budgets of 0 at the clock edge, and at each input the slew that the model session found there
read_level_constraints func none 1
set_port_slews [file join $work_dir $name.slews]

# The model's session reads the same constraints, less the lines that name the netlist's library cells
write_sdc -digits 6 [file join $work_dir $name.arcs.sdc]
write_port_arcs [file join $work_dir $name.netlist.arcs]
