source flow/spu_top/setup.tcl
load_stage 3_pdn
read_sdc $func_constraints
apply_wire_rc

# SPINE EDGES
# The spine's logic is placed by connectivity alone: the link pins draw the links south, the APB pins draw
# the bridge north, and each row stage goes to its two slices. Placement regions over bands of the spine
# left every other cell only the spine's share of the channels, and repair then tripled the area.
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
scan_stitch $scan_inputs $scan_outputs $scan_column_width $hold_buffer $scan_order_file $scan_domains $scan_no_tail
global_connect
if {[check_scan_chains $scan_inputs $scan_outputs]} { error "scan chains are broken" }
save_stage 4_1_global

# TIMING-DRIVEN PLACEMENT
buffer_ports -buffer_cell $port_buffer
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
improve_placement
global_connect
check_placement
save_stage 4_2_place

# REPORT
estimate_parasitics -placement
report_stage 4_2_place
