source flow/spu_top_eco1/setup.tcl
read_db $build_dir/2_repair.odb
set block [ord::get_db_block]
set db [ord::get_db]

# FILL
# The 1.0 fill returns wherever no new cell overlaps it, and new fill closes the remaining gaps
remove_fillers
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
