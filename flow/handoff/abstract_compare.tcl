source flow/handoff/common.tcl
set lef [file join $handoff_dir $level.lef]
set earlier [file join $::env(HANDOFF_BASE) $level.lef]

# CLEAN SESSION
# Each abstract becomes a library named after its file, and two libraries may not share a name, so the
# earlier abstract is read through a link of another name
set link [file join $work_dir ${level}_earlier.lef]
file delete $link
file link -symbolic $link [file normalize $earlier]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $link
read_lef $lef

proc master_of {file} {
  set lib [[ord::get_db] findLib [file rootname [file tail $file]]]
  set master [expr {$lib eq "NULL" ? "NULL" : [$lib findMaster $::level]}]
  if {$master eq "NULL"} {
    puts "Error: $file holds no macro $::level"
    exit 1
  }
  return $master
}

# Direction, use and every shape of every pin, in database units
proc pins_of {master} {
  set pins {}
  foreach term [$master getMTerms] {
    set shapes {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$term getName] [list [$term getIoType] [$term getSigType] [lsort $shapes]]
  }
  return $pins
}

set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc shapes_text {shapes} {
  join [lmap shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    format "%s (%.3f %.3f) (%.3f %.3f)" $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($::units)} }]
  }] ", "
}

set new [master_of $lef]
set old [master_of $link]
set faults {}

# OUTLINE
set size [format "%.3f x %.3f um" [expr {[$new getWidth] / double($units)}] [expr {[$new getHeight] / double($units)}]]
set old_size [format "%.3f x %.3f um" [expr {[$old getWidth] / double($units)}] [expr {[$old getHeight] / double($units)}]]
if {$size ne $old_size} { lappend faults "size $size, earlier $old_size" }

# PINS
set new_pins [pins_of $new]
set old_pins [pins_of $old]
set shape_count 0
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $new_pins] [dict keys $old_pins]]]] {
  if {![dict exists $new_pins $name]} {
    lappend faults "pin $name: missing"
    continue
  }
  if {![dict exists $old_pins $name]} {
    lappend faults "pin $name: not in the earlier abstract"
    continue
  }
  lassign [dict get $new_pins $name] direction use shapes
  lassign [dict get $old_pins $name] old_direction old_use old_shapes
  incr shape_count [llength $shapes]
  if {$direction ne $old_direction || $use ne $old_use} {
    lappend faults "pin $name: $direction $use, earlier $old_direction $old_use"
  }
  if {$shapes ne $old_shapes} {
    lappend faults "pin $name: [shapes_text $shapes]; earlier [shapes_text $old_shapes]"
  }
}

set summary [format "%s.lef against %s: %s, %d pins with %d shapes, %d differences" $level $earlier $size \
  [dict size $new_pins] $shape_count [llength $faults]]
puts $summary
foreach fault $faults { puts "  FAIL $fault" }
set report [open [file join $handoff_dir checks abstracts.rpt] a]
puts $report $summary
foreach fault $faults { puts $report "  FAIL $fault" }
close $report
if {[llength $faults]} { exit 1 }
