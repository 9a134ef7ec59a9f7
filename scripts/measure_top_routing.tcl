foreach variable {MEASURE_DEF MEASURE_SLICE_LEF MEASURE_REPORT} {
  if {![info exists ::env($variable)]} { error "measure_top_routing: FAIL $variable is not set" }
}
foreach file [list $::env(MEASURE_DEF) $::env(MEASURE_SLICE_LEF)] {
  if {![file readable $file]} { error "measure_top_routing: FAIL cannot read $file" }
}
set slice_master spu_slice
set_thread_count 2

source flow/common/platform.tcl
read_kit_lefs
read_lef $::env(MEASURE_SLICE_LEF)
read_def $::env(MEASURE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]

# REGIONS
# Columns and rows of slices from the placed slices, as in the top's floorplan
set die [$block getDieArea]
set die_right [expr {[$die xMax] / $units}]
set die_top [expr {[$die yMax] / $units}]
set west_left $die_right
set west_right 0
set east_left $die_right
set east_right 0
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] / $units}]
  set right [expr {[$box xMax] / $units}]
  if {$left < $die_right / 2} {
    set west_left [expr {min($west_left, $left)}]
    set west_right [expr {max($west_right, $right)}]
  } else {
    set east_left [expr {min($east_left, $left)}]
    set east_right [expr {max($east_right, $right)}]
  }
  lappend bands [list [expr {[$box yMin] / $units}] [expr {[$box yMax] / $units}]]
}
if {$bands eq {}} { error "measure_top_routing: FAIL no instance of $slice_master in $::env(MEASURE_DEF)" }
set bands [lsort -unique -real -index 0 $bands]

set regions {}
set heights [list 0.0]
for {set row 1} {$row < [llength $bands]} {incr row} {
  set bottom [lindex $bands [expr {$row - 1}] 1]
  set top [lindex $bands $row 0]
  lappend regions "channel $row west" [list $west_left $bottom $west_right $top]
  lappend regions "channel $row east" [list $east_left $bottom $east_right $top]
  lappend heights $bottom $top
}
lappend heights $die_top
lappend regions "west strip" [list 0.0 0.0 $west_left $die_top]
lappend regions "east strip" [list $east_right 0.0 $die_right $die_top]
lappend regions spine [list $west_right 0.0 $east_left $die_top]
foreach lower [lrange $heights 0 end-1] upper [lrange $heights 1 end] {
  lappend regions [format "spine %.2f-%.2f" $lower $upper] [list $west_right $lower $east_left $upper]
}

# GLOBAL ROUTE
# The router's layers and adjustments of the top's route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
set layers {M2 M3 M4 M5 M6 M7}

# Each gcell's usage holds its blockages, adjustments and existing wires besides the routes. A first pass with
# every signal wire removed and the signal nets marked as supply nets, which the router leaves out, gives what is
# lost before any net is routed; the second pass with the nets restored gives the routes' demand on top of it.
set restore {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend restore $net [$net getSigType]
  $net setSigType POWER
}

# The first pass keeps each gcell's usage; the second sums both passes by region and counts the gcells that are
# 80% full or over capacity
proc gcell_sums {pass} {
  set grid [$::block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  lappend grid_x [[$::block getDieArea] xMax]
  lappend grid_y [[$::block getDieArea] yMax]
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set x [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2.0 / $::units}]
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      set y [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2.0 / $::units}]
      set found {}
      foreach {name box} $::regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { lappend found $name }
      }
      if {$found eq {}} continue
      foreach layer_name $::layers {
        set layer [$::tech findLayer $layer_name]
        set usage [expr {int([$grid getUsage $layer $i $j])}]
        if {$pass eq "empty"} {
          set ::empty($i,$j,$layer_name) $usage
          continue
        }
        set capacity [expr {int([$grid getCapacity $layer $i $j])}]
        set blocked $::empty($i,$j,$layer_name)
        set free [expr {$capacity - $blocked}]
        set demand [expr {$usage - $blocked}]
        foreach name $found {
          dict incr ::sums "$name,$layer_name,tracks" $capacity
          dict incr ::sums "$name,$layer_name,free" $free
          dict incr ::sums "$name,$layer_name,demand" $demand
          if {$demand > 0 && $demand >= 0.8 * $free} { dict incr ::sums "$name,$layer_name,full" }
          if {$demand > $free} { dict incr ::sums "$name,$layer_name,over" }
        }
      }
    }
  }
}

set sums [dict create]
foreach {name box} $regions {
  foreach layer $layers {
    foreach key {tracks free demand full over} { dict set sums "$name,$layer,$key" 0 }
  }
}
global_route -verbose
gcell_sums empty
foreach {net type} $restore { $net setSigType $type }
global_route -verbose
gcell_sums routed

# REPORT
set demand_total 0
set stream [open $::env(MEASURE_REPORT) w]
puts $stream "layout $::env(MEASURE_DEF)"
puts $stream "global route of every signal net on M2-M7, tracks counted once a gcell: all tracks, free after blockages"
puts $stream "and adjustments, routed demand and its share of the free tracks; gcells 80% full and over capacity"
puts $stream [format "%-22s %-5s %9s %9s %9s %7s %7s %7s" region layer tracks free demand use% full over]
foreach {name box} $regions {
  foreach layer $layers {
    set free [dict get $sums "$name,$layer,free"]
    set demand [dict get $sums "$name,$layer,demand"]
    set share [expr {$free > 0 ? 100.0 * $demand / $free : 0.0}]
    if {$name eq "spine"} { incr demand_total $demand }
    puts $stream [format "%-22s %-5s %9d %9d %9d %7.1f %7d %7d" $name $layer [dict get $sums "$name,$layer,tracks"] \
      $free $demand $share [dict get $sums "$name,$layer,full"] [dict get $sums "$name,$layer,over"]]
  }
}
close $stream
if {$demand_total <= 0} { error "measure_top_routing: FAIL the router put no demand in the spine" }
puts "measure_top_routing: report $::env(MEASURE_REPORT)"
