set flow_corners {SS FF}
source flow/spu_top/setup.tcl
load_stage 6_route
set ::clock_tree_built 1
read_sdc $func_constraints
set_propagated_clock [all_clocks]
apply_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# A round starts from the sign-off's own extraction where there is one, else from a fresh one
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
} else {
  set_extraction_rules_file $extraction_rules
  extract_parasitics -for_timing -ext_model_file $extraction_rules
}

# REPAIR
# Cells that repair leaves as they were are locked for legalization, so only new and resized cells move
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental

# ROUTE
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
filler_placement $filler_cells
global_connect
save_stage 7_eco

# REPORT
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage 7_eco
