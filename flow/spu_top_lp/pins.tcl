# 1.2 PINS
# The block keeps 1.2's pins: every signal pin is put back on the shape that the 1.2 layout gives it, over the
# floorplan's own placement, which follows the netlist and would move them
source flow/spu_top_lp/setup.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set shapes {}
set stream [open $pin_list]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string match pin,* $line]} continue
  lassign [split $line ,] name layer x_min y_min x_max y_max
  dict lappend shapes $name [list $layer $x_min $y_min $x_max $y_max]
}
close $stream

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $shapes $name]} { error "$name has no shape in $pin_list" }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  foreach shape [dict get $shapes $name] {
    lassign $shape layer x_min y_min x_max y_max
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus FIRM
  }
  dict unset shapes $name
}
if {[dict size $shapes]} { error "$pin_list names pins that the netlist lacks: [dict keys $shapes]" }
puts "pins: every signal pin on its 1.2 shape from $pin_list"
save_stage 2_floorplan
