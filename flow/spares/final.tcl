source $::env(SPARE_SETUP)
source flow/common/fill.tcl
load_stage 1_spares
set block [ord::get_db_block]

# FILL
# The base fill returns wherever no spare overlaps it, and new fill closes the remaining gaps
lassign [restore_fill $build_dir/base_fill.txt] restored dropped
set before [llength [$block getInsts]]
filler_placement $spare_fill_cells
puts "fill: $restored base fill cells back in place, $dropped under spares, [expr {[llength [$block getInsts]] - $before}] new around them"
global_connect
check_placement

# SUPPLIES
check_power_grid -net VDD
check_power_grid -net VSS

# FINAL DATABASE AND NETLIST
write_db [stage_path 8_final odb]
write_def [stage_path 8_final def]
write_verilog -remove_cells [concat $spare_fill_cells $tap_master] [stage_path 8_final v]
