set flow_corners {SS FF}
source flow/spu_top/setup.tcl
load_stage 5_cts
set ::clock_tree_built 1
read_sdc $func_constraints
set_propagated_clock [all_clocks]
apply_wire_rc
foreach {layer resistance} $power_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0.15
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# M2 and M3 carry the cells' pins, and the spine's buses run on M4 to M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 0
# Routed clock wires differ from their estimate, so the tree is evened out again on extracted wires
repair_clock_tree -max_skew $clock_max_skew -extract_args "-ext_model_file $extraction_rules"
filler_placement $filler_cells
global_connect
check_placement
save_stage 6_route

# REPORT
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage 6_route
set report [file join $build_dir reports 6_route_clock.rpt]
report_clock_latency -include_internal_latency > $report
report_clock_skew -include_internal_latency >> $report
report_clock_skew -hold -include_internal_latency >> $report

# DROP
# An estimate of the top's own share, fed at the bump points; sign-off's figure is the one that counts
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.csv -voltage_file $build_dir/reports/drop_$net.csv
}
