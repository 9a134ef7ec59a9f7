set flow_corners {SS FF}
source flow/spu_slice/setup.tcl
load_stage 6_route
set ::clock_tree_built 1
read_sdc $func_constraints
set_propagated_clock [all_clocks]
apply_wire_rc
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# TIMING REPAIR ON THE ROUTED SLICE
# Unchanged cells are locked so that only new and resized cells move
remove_fillers
extract_parasitics -for_timing
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc [file join $build_dir reports 7_eco_drc.rpt]
filler_placement $fill_cells
global_connect
check_placement
save_stage 7_eco

# FUNCTIONAL REPORT
extract_parasitics -for_timing
report_stage 7_eco
