set flow_corners {SS FF}
source flow/spu_top_eco1/setup.tcl
read_db $build_dir/1_edit.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_constraints
set_propagated_clock [all_clocks]
apply_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage 2_repair_before

# REPAIR
# Cells of 1.0 stay as they are: repair sizes and buffers only what the ECO brought, and may buffer a 1.0 net
# that the ECO loaded
set base_cells {}
set stream [open $build_dir/base_cells.txt]
while {[gets $stream line] >= 0} { dict set base_cells [lindex [split $line " "] 0] 1 }
close $stream
set held {}
set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  } else {
    lappend new_cells $inst
  }
}
# Nets that no new cell touches are held too
set open_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set open_nets [$net getName] 1 }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $open_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "repair: [llength $new_cells] new cells and [dict size $open_nets] of their nets open, [llength $held] cells and [llength $held_nets] nets held"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin
foreach inst $held { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 0
}
foreach net $held_nets { $net setDoNotTouch 0 }
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
save_stage 2_repair

# REPORT
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage 2_repair
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
