source flow/spu_top_eco2/setup.tcl
load_stage 1_edit
check_placement

# SUPPLIES
# Fill and every cell stand as in the spare layout, so nothing is placed or connected again
check_power_grid -net VDD
check_power_grid -net VSS
set faults [check_supplies]
if {$faults} { error "$faults supply pins are not on their nets" }

# FINAL DATABASE AND NETLIST
write_db [stage_path 8_final odb]
write_def [stage_path 8_final def]
write_verilog -remove_cells [concat $filler_cells $tap_master] [stage_path 8_final v]
