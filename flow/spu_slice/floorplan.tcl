source flow/spu_slice/setup.tcl

# NETLIST
read_verilog $netlist
link_design $design

# SCAN SWAP
scan_swap_flops $scan_enable

# CORE SIZE
# The scan netlist grows by repair and the clock tree, and cells plus SRAMs are to fill the core to the target once routed
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / $units}]
set row_height [expr {[$site getHeight] / $units}]
set cell_area [design_cell_area]
set ram_area [expr {[design_cell_area 1] - $cell_area}]
set core_area [expr {($cell_area * $routed_growth + $ram_area) / $target_utilization}]
set sites [expr {int(ceil(sqrt($core_area / $aspect_ratio) / $site_width))}]
set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
puts [format "core: %d sites x %d rows for %.1f um2 of scan cells and %.1f um2 of SRAM" $sites $rows $cell_area $ram_area]

initialize_floorplan -site $site_name -sites $sites -rows $rows -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAMS
# Stacked against the spine edge and centred on its height, pins (all on their R0 west edge) facing the logic.
# The stack starts on a 2.16 um grid, a multiple of the row height and of the M4 pitch, so every pin meets a track.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $units}]
set core_right [expr {[$core xMax] / $units}]
set core_bottom [expr {[$core yMin] / $units}]
set core_top [expr {[$core yMax] / $units}]
set rams {}
foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock]} { lappend rams $inst }
}
set ram_width [expr {[[[lindex $rams 0] getMaster] getWidth] / $units}]
set ram_height [expr {[[[lindex $rams 0] getMaster] getHeight] / $units}]
set stack_height [expr {$ram_height * [llength $rams] + $ram_gap * ([llength $rams] - 1)}]
set grid 2.16
set ram_x [expr {$core_left + floor(($core_right - $core_left - $ram_width) / $site_width) * $site_width}]
set ram_y [expr {round(($core_bottom + $core_top - $stack_height) / 2.0 / $grid) * $grid}]
foreach ram $rams {
  place_macro -macro_name [$ram getName] -location [list $ram_x $ram_y] -orientation R0
  $ram setPlacementStatus FIRM
  set ram_y [expr {$ram_y + $ram_height + $ram_gap}]
}

# TAPS AND KEEP-OUTS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $ram_halo -halo_width_y $ram_halo

# PINS
set die [$block getDieArea]
set die_right [expr {[$die xMax] / $units}]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]
place_pin -pin_name $clock_port -layer $pin_layer_horizontal -location [list $die_right $die_middle] -force_to_die_boundary

set outer {}
set spine {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq $clock_port} continue
  set on_outer 0
  foreach pattern $outer_ports {
    if {[string match $pattern $name]} { set on_outer 1 }
  }
  if {$on_outer} { lappend outer $name } else { lappend spine $name }
}
set_io_pin_constraint -pin_names $outer -region $outer_edge:*
set_io_pin_constraint -pin_names $spine -region $spine_edge:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance $pin_corner_keepout

save_stage 2_floorplan
