# BASE FILL
# A change on a routed layout puts the base layout's fill back wherever no placed cell overlaps it, so that the
# rest of the layout keeps its base layers. FILE lists the fill as name, master, x, y and orientation. Returns
# the number of cells put back and the number left out.
proc restore_fill {file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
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
  set stream [open $file]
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
  return [list $restored $dropped]
}
