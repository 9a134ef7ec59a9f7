source flow/spu_top/setup.tcl
load_stage 3_pdn
read_sdc $func_constraints
apply_wire_rc

# Repair is to see the shift paths too, so the test controls stay free until the report
unset_case_analysis [get_ports {scan_en test_mode}]

# SPINE
# Regions hold the spine's registers in bands of its height, south to north: output links and crossbar
# by the link pins, sequencer and timebase, a row stage beside each row with the windows of its two
# slices, and the APB bridge at the north end. The other settings and the counters are left to the
# placer. The regions are dropped before repair and legalization, because the legalizer moves every
# cell outside a group out of them, and together they cover the spine.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die_height [expr {[[$block getDieArea] yMax] / $units}]
set spine_left 0
set spine_right [expr {[[$block getDieArea] xMax] / $units}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set box [$inst getBBox]
  set slice_height [expr {[$box dy] / $units}]
  set slice_width [expr {[$box dx] / $units}]
  if {[$inst getOrient] eq "R0"} {
    set spine_left [expr {max($spine_left, [$box xMax] / $units)}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin] / $units)}]
  }
  set row_bottom([string index [$inst getName] end]) [expr {[$box yMin] / $units}]
}

proc spine_region {name bottom top members} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region [expr {round($::spine_left * $units)}] [expr {round($bottom * $units)}] \
    [expr {round($::spine_right * $units)}] [expr {round($top * $units)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts [format "region %s: %d registers in %.1f to %.1f um" $name [llength $members] $bottom $top]
}

proc registers_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found $inst; break }
    }
  }
  return $found
}

set link_top [expr {$link_band * $slice_height}]
set sequencer_top [expr {($link_band + $sequencer_band) * $slice_height}]
spine_region links 0 $link_top [registers_matching {u_link* u_crossbar.*}]
spine_region sequencer $link_top $sequencer_top [registers_matching {u_sequencer.* u_timebase.* u_core_reset_sync.*}]

# The windows are stored as one packed array of 28 bits a slice, so bit i belongs to slice i / 28
for {set row 0} {$row < 4} {incr row} {
  set members [registers_matching [list u_row$row.*]]
  foreach inst [registers_matching {u_apb_regs.window*}] {
    if {![regexp {window\\?\[(\d+)} [$inst getName] -> bit]} continue
    if {($bit / 28) % 4 == $row} { lappend members $inst }
  }
  set bottom [expr {$row ? $row_bottom($row) : $sequencer_top}]
  spine_region row$row $bottom [expr {$row_bottom($row) + $slice_height}] $members
}
# The core side of the bridge stays beside it, so the crossings between the clocks are short
spine_region bridge [expr {$die_height - $bridge_band * $slice_height}] $die_height \
  [registers_matching {u_apb_bridge.* u_apb_reset_sync.* u_apb_regs.u_* u_apb_regs.data* u_apb_regs.word* u_apb_regs.read_data* u_apb_regs.writing*}]

# STRIPS AND CHANNELS
# Soft blockages keep the spine's logic out of the strips and of the channels across the slice columns.
# Port buffers, repeaters and the clock trunk may still be put there after global placement.
set die_width [expr {[[$block getDieArea] xMax] / $units}]
proc soft_blockage {left bottom right top} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($left * $units)}] [expr {round($bottom * $units)}] \
    [expr {round($right * $units)}] [expr {round($top * $units)}]]
  $blockage setSoft
}
set column_left [expr {$spine_left - $slice_width}]
set column_right [expr {$spine_right + $slice_width}]
soft_blockage 0 0 $column_left $die_height
soft_blockage $column_right 0 $die_width $die_height
for {set row 0} {$row < 3} {incr row} {
  set bottom [expr {$row_bottom($row) + $slice_height}]
  set top $row_bottom([expr {$row + 1}])
  soft_blockage $column_left $bottom $spine_left $top
  soft_blockage $spine_right $bottom $column_right $top
}

# GLOBAL PLACEMENT
# The pins are placed again once the registers have found their places, so that each link's pins
# face its own register
global_placement -density $place_density
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
global_placement -density $place_density

# SCAN STITCH
scan_stitch $scan_inputs $scan_outputs $scan_column_width $hold_buffer $scan_order_file
global_connect
save_stage 4_1_global

# TIMING-DRIVEN PLACEMENT
buffer_ports -buffer_cell $port_buffer
global_placement -incremental -timing_driven -density $place_density
foreach region [$block getRegions] {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
improve_placement
global_connect
check_placement
save_stage 4_2_place

# REPORT
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_stage 4_2_place
