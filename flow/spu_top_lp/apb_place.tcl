# APB BRIDGE PLACEMENT
# The APB ports' registers set the block's pclk port timing. The bridge's registers, clock gates and reset
# synchronizer go back to their 1.2 places before the tree is built, so that the pclk tree reaches them as 1.2's
# does; placed by the netlist alone, they sat 70 um further down the spine and pclk arrived up to 10.6 ps later.
set flow_corners {SS FF}
source flow/spu_top_lp/setup.tcl
load_stage 4_2_place
read_sdc $func_constraints
apply_wire_rc

set block [ord::get_db_block]
set stream [open $apb_place_list]
set moved 0
set firm {}
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string match instance,* $line]} continue
  lassign [split $line ,] name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "$apb_place_list names $name, which the netlist lacks" }
  if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [[ord::get_db] findMaster $master] }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend firm $inst
  incr moved
}
close $stream

# The bridge's logic follows its registers: the rest is placed again incrementally around them
global_placement -incremental -timing_driven -density $place_density
foreach inst $firm { $inst setPlacementStatus PLACED }
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
global_connect
check_placement
puts "apb placement: $moved instances at their 1.2 places from $apb_place_list"
save_stage 4_2_place
report_stage 4_3_apb
