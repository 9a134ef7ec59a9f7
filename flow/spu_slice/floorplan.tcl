source flow/spu_slice/setup.tcl

# NETLIST
read_verilog $netlist
link_design $design

# SCAN SWAP
scan_swap_flops $scan_enable

# CORE SIZE
# The scan netlist grows by repair and the clock tree, and cells plus SRAMs are to fill the frozen core to the target once routed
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
set needed_area [expr {($cell_area * $routed_growth + $ram_area) / $target_utilization}]
set frozen_area [expr {$core_sites * $site_width * $core_rows * $row_height}]
puts [format "core: %d sites x %d rows, %.1f um2, for %.1f um2 of scan cells and %.1f um2 of SRAM (%.1f um2 needed)" \
  $core_sites $core_rows $frozen_area $cell_area $ram_area $needed_area]
if {$needed_area > $frozen_area} {
  error [format "the netlist needs %.1f um2 of core at %.0f%%, more than the frozen %.1f um2" \
    $needed_area [expr {100 * $target_utilization}] $frozen_area]
}

initialize_floorplan -site $site_name -sites $core_sites -rows $core_rows -core_space $core_margin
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
# Every signal pin goes where the frozen pin order puts it, and stays there
set die [$block getDieArea]
set edge_x(west) [expr {[$die xMin] / $units}]
set edge_x(east) [expr {[$die xMax] / $units}]
set stream [open $pin_order_file]
set placed 0
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string match pin,* $line]} continue
  lassign [split $line ,] name edge layer offset
  if {[$block findBTerm $name] eq "NULL"} { error "pin order names $name, which the netlist lacks" }
  place_pin -pin_name $name -layer $layer -location [list $edge_x($edge) $offset] -force_to_die_boundary
  incr placed
}
close $stream
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} { error "[$bterm getName] has no place in the pin order" }
  foreach bpin $bpins { $bpin setPlacementStatus FIRM }
}
puts "pins: $placed placed from $pin_order_file"

save_stage 2_floorplan
