set flow_corners {SS FF}
source flow/spu_slice/setup.tcl
load_stage 5_cts
set ::clock_tree_built 1
read_sdc $func_constraints
set_propagated_clock [all_clocks]
apply_wire_rc
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file [file join $build_dir reports 6_congestion.rpt]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc [file join $build_dir reports 6_route_drc.rpt]
repair_routed_timing

# FILL
filler_placement $fill_cells
global_connect
check_placement
save_stage 6_route

# FUNCTIONAL REPORT
extract_parasitics -for_timing
report_stage 6_route
