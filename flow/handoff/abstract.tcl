source flow/handoff/common.tcl
set power_layer [supply_layer]

read_db $layout_dir/8_final.odb

# POWER PINS
# Supplies are taken at the straps of the top power layer, where the bumps land. The slivers of the grid at the
# die's edge are no place to connect, so they leave the pins. This edits the session's copy only; the database
# is not written.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $power_layer]
foreach name {VDD VSS} {
  set port [$block findBTerm $name]
  foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
  set straps 0
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {!$straps} { error "$name has no strap on $power_layer" }
  puts "$name: $straps straps on $power_layer"
}

# Every layer that the design uses is blocked over the die, as in the slice's abstract
write_abstract_lef -bloat_occupied_layers [file join $handoff_dir $level.lef]
