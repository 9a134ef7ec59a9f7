source $::env(SPARE_SETUP)
load_stage 1_spares
set block [ord::get_db_block]
set db [ord::get_db]

# FILL
# The base fill returns wherever no spare overlaps it, and new fill closes the remaining gaps
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
set restored 0
set dropped 0
set stream [open $build_dir/base_fill.txt]
while {[gets $stream line] >= 0} {
  lassign [split $line " "] name master x y orient
  set master [$db findMaster $master]
  set right [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span left end
      if {$left < $right && $end > $x} { set clear 0; break }
    }
  }
  if {!$clear} { incr dropped; continue }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $stream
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
