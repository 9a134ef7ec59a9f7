set flow_corners {SS FF}
source flow/spu_top/setup.tcl
load_stage 4_2_place
read_sdc $func_constraints
apply_wire_rc

# TRUNK
# The clock runs east from its pin along the channel between rows 1 and 2 to the spine's centre. Every
# sink of the pin's net moves to the centre, and the tree below it runs north and south in the spine.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] xMax] / $units}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set box [$inst getBBox]
  set row [expr {[string index [$inst getName] end] % 4}]
  set row_top($row) [expr {[$box yMax] / $units}]
  set row_bottom($row) [expr {[$box yMin] / $units}]
}
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {($row_top(1) + $row_bottom(2)) / 2.0}]

set trunk_master [[ord::get_db] findMaster $trunk_buffer]
proc trunk_stage {name input x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  return $output
}

set clock_net [[$block findBTerm $clock_port] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal]} { lappend sinks $iterm }
}
set west [trunk_stage clock_trunk_west $clock_net [expr {$centre_x / 2.0}] $centre_y]
set centre [trunk_stage clock_trunk_centre $west $centre_x $centre_y]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $centre
}
detailed_placement
set_dont_touch [get_cells {clock_trunk_west clock_trunk_centre}]
set_dont_touch [get_nets [$west getName]]

# TREE
# The tree balances the top's registers to the slices' own registers: each slice clock pin counts
# with the latency of the slice's tree from its timing view. Clock gates are balanced within it.
clock_tree_synthesis -buf_list $tree_buffers -root_buf $trunk_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $func_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin
detailed_placement
global_connect
check_placement
save_stage 5_cts

# REPORT
estimate_parasitics -placement
report_stage 5_cts
set report [file join $build_dir reports 5_cts_clock.rpt]
report_clock_latency -include_internal_latency > $report
report_clock_skew -include_internal_latency >> $report
report_clock_skew -hold -include_internal_latency >> $report
