source flow/spu_top/setup.tcl
load_stage 2_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ZONES
# Strips, slice logic, SRAM bands and spine, found from the placed slices
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $units}]
set die_height [expr {[$die yMax] / $units}]
set west_left $die_width
set west_right 0
set east_left $die_width
set east_right 0
set row_pitch $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set box [$inst getBBox]
  set slice_height [expr {[$box dy] / $units}]
  if {[$box yMin] > 0} { set row_pitch [expr {min($row_pitch, [$box yMin] / $units)}] }
  set left [expr {[$box xMin] / $units}]
  set right [expr {[$box xMax] / $units}]
  if {[$inst getOrient] eq "R0"} {
    set west_left [expr {min($west_left, $left)}]
    set west_right [expr {max($west_right, $right)}]
  } else {
    set east_left [expr {min($east_left, $left)}]
    set east_right [expr {max($east_right, $right)}]
  }
}
set west_band [expr {$west_right - $sram_band_width}]
set east_band [expr {$east_left + $sram_band_width}]

# Pairs of straps centred in a zone, VDD first
proc add_zone_straps {layer left right width spacing pitch} {
  set pair [expr {2 * $width + $spacing}]
  set count [expr {max(1, int(floor(($right - $left - $pair) / $pitch)) + 1)}]
  set span [expr {($count - 1) * $pitch + $pair}]
  set offset [expr {$left + ($right - $left - $span) / 2.0 + $width / 2.0}]
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -number_of_straps $count -starts_with POWER
}

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps in the spine, channels and strips as in the slice, M7 down to
# the slices' M6 pins, and an M8 and M9 mesh that carries the supply from the bumps
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M5 pitch puts a pair in the west strip; the east strip gets a pair of its own where the pitch misses it
set east_strip [expr {$east_right + $slice_halo_x}]
set last_pair [expr {0.3 + floor(($die_width - 0.3 - 0.252) / 5.4) * 5.4}]
if {$last_pair < $east_strip + 0.06} {
  add_zone_straps M5 $east_strip $die_width 0.12 0.072 5.4
}

# The M6 pitch divides the row pitch, so every channel gets whole straps at the same place and none
# is cut to a sliver at a slice edge
set m6_pitch [expr {$row_pitch / round($row_pitch / 5.4)}]
set m6_offset [expr {fmod($slice_height + 0.85, $m6_pitch)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset

# M7 joins each M8 strap to the slice pins below it. The SRAM bands draw about twice the current
# density of the logic, so their M7 straps run at a quarter of the logic pitch.
add_zone_straps M7 0 $west_left 0.544 0.8 5.4
add_zone_straps M7 $west_left $west_band 0.544 4.856 10.8
add_zone_straps M7 $west_band $west_right 0.544 0.806 2.7
add_zone_straps M7 $west_right $east_left 0.544 9.456 20.0
add_zone_straps M7 $east_left $east_band 0.544 0.806 2.7
add_zone_straps M7 $east_band $east_right 0.544 4.856 10.8
add_zone_straps M7 $east_right $die_width 0.544 0.8 5.4

add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5

# M9 straps are laid out from the bump columns, so that each pad covers two straps of its own rail.
# Over the SRAM bands they are half as wide again.
set centre [expr {$die_width / 2.0}]
set bump_columns {}
for {set column [expr {$centre - 1.5 * $bump_pitch}]} {$column < $die_width} {set column [expr {$column + $bump_pitch}]} {
  lappend bump_columns $column
}
set strap_pitch [expr {$bump_pitch / 5.0}]
set first [expr {[lindex $bump_columns 0] - $strap_pitch / 4.0}]
set first [expr {$first - floor(($first - 1.2) / $strap_pitch) * $strap_pitch}]
for {set x $first} {$x + $strap_pitch / 2.0 + 1.2 < $die_width} {set x [expr {$x + $strap_pitch}]} {
  set middle [expr {$x + $strap_pitch / 4.0}]
  set in_band [expr {($middle > $west_band && $middle < $west_right) || ($middle > $east_left && $middle < $east_band)}]
  set width [expr {$in_band ? 2.4 : 1.6}]
  add_pdn_stripe -grid top -layer M9 -width $width -spacing [expr {$strap_pitch / 2.0 - $width}] \
    -pitch $strap_pitch -offset $x -number_of_straps 1 -starts_with POWER
}
# The pairs stop short of the die's edges, so the outer pads get their second strap alone
if {$first - $strap_pitch / 2.0 > 1.2} {
  add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $strap_pitch -offset [expr {$first - $strap_pitch / 2.0}] \
    -number_of_straps 1 -nets VSS
}
if {$x + 1.2 < $die_width} {
  add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $strap_pitch -offset $x -number_of_straps 1 -nets VDD
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches keep the V6, V7 and V8 arrays to the deck's spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
set faults [check_supplies]
if {$faults} { error "$faults supply pins are not on their nets" }

# BUMPS
# Each rail has a pad every bump pitch in each column. A pad feeds the M9 straps of its rail under its
# footprint, at three points along each, and these points are the sign-off's power sources.
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend boxes $box
    }
  }
  return $boxes
}
set half [expr {$bump_size / 2.0}]
set sources [open $build_dir/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} start [list 0.5 1.0] {
  set points {}
  set straps [strap_boxes $net M9]
  set spots [open $build_dir/bumps_$net.csv w]
  foreach column $bump_columns {
    for {set y [expr {$start * $bump_pitch}]} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      puts $spots [format "%.3f, %.3f, %.1f, %.2f" $column $y $bump_size $supply_volts]
      foreach box $straps {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        if {abs($x - $column) > $half} continue
        foreach step {-6 0 6} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
        }
      }
    }
  }
  close $spots
  puts $sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "bumps: [llength $points] source points on $net"
}
close $sources

save_stage 3_pdn
