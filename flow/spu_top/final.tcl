source flow/spu_top/setup.tcl
load_stage 7_eco

# FILL
# Fill goes in again from scratch, so that every gap the ECO opened is closed; taps stay
remove_fillers
filler_placement $filler_cells
global_connect
check_placement

# SUPPLIES
check_power_grid -net VDD
check_power_grid -net VSS
set faults [check_supplies]
if {$faults} { error "$faults supply pins are not on their nets" }

# FINAL DATABASE AND NETLIST
write_db [stage_path 8_final odb]
write_def [stage_path 8_final def]
# Fill, decap and tap cells have no function, so they stay out of the netlist
write_verilog -remove_cells [concat $filler_cells $tap_master] [stage_path 8_final v]
