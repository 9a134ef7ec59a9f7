source flow/handoff/common.tcl
set power_layer [supply_layer]
set lef [file join $handoff_dir $level.lef]

# CLEAN SESSION
# The abstract holds no cells, so the technology alone goes before it
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef

set faults {}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "Error: $lef holds no macro $level"
  exit 1
}
if {[$master getType] ne "BLOCK"} { lappend faults "class [$master getType], not BLOCK" }

# SIZE
# against the die of the final layout
set stream [open $layout_dir/8_final.def]
while {[gets $stream line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} break
}
close $stream
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
set die_width [expr {($x1 - $x0) / double($def_units)}]
set die_height [expr {($y1 - $y0) / double($def_units)}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  lappend faults [format "size %.3f x %.3f um, the die %.3f x %.3f um" $width $height $die_width $die_height]
}

# PINS
# every port of the netlist, each with a shape, and the supplies on the power layer
set shapes {}
foreach term [$master getMTerms] {
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] { lappend layers [[$box getTechLayer] getName] }
  }
  dict set shapes [$term getName] $layers
}
set signals 0
foreach port [netlist_ports [file join $handoff_dir $level.v]] {
  set name [lindex $port 0]
  if {![dict exists $shapes $name]} {
    lappend faults "no pin $name"
  } elseif {![llength [dict get $shapes $name]]} {
    lappend faults "pin $name has no shape"
  } else {
    incr signals
  }
}
set supplies {}
foreach name {VDD VSS} {
  if {![dict exists $shapes $name]} {
    lappend faults "no pin $name"
    continue
  }
  set count [llength [lsearch -all -exact [dict get $shapes $name] $power_layer]]
  if {!$count} { lappend faults "$name has no shape on $power_layer" }
  lappend supplies "$name $count"
}

# OBSTRUCTIONS
# every routing layer up to the supply layer, the level's highest
set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  lappend layers [$layer getName]
  if {[$layer getName] ni $blocked} { lappend faults "no obstruction on [$layer getName]" }
  if {[$layer getName] eq $power_layer} break
}

set summary [format "%s.lef: %s %.3f x %.3f um, %d signal pins, shapes on %s: %s; obstructions on %s" \
  $level [$master getName] $width $height $signals $power_layer [join $supplies ", "] [join $layers " "]]
puts $summary
foreach fault $faults { puts "  FAIL $fault" }
set report [open [file join $handoff_dir checks abstracts.rpt] a]
puts $report $summary
foreach fault $faults { puts $report "  FAIL $fault" }
close $report
if {[llength $faults]} { exit 1 }
