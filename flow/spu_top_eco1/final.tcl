source flow/spu_top_eco1/setup.tcl
source flow/common/fill.tcl
read_db $build_dir/2_repair.odb
set block [ord::get_db_block]

# FILL
# The 1.0 fill returns wherever no new cell overlaps it, and new fill closes the remaining gaps
remove_fillers
lassign [restore_fill $build_dir/base_fill.txt] restored dropped
puts "fill: $restored cells of 1.0 fill back in place, $dropped under new cells"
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
write_verilog -remove_cells [concat $filler_cells $tap_master] [stage_path 8_final v]
