source flow/spu_top/setup.tcl

# NETLIST
read_verilog $netlist
link_design $design

# SCAN SWAP
scan_swap_flops $scan_enable $scan_plain_flops

# SIZES
# The die is built around the slice outline: strip, west column, spine, east column, strip across,
# four rows of slices with a channel between rows up the die
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / $units}]
set row_height [expr {[$site getHeight] / $units}]
set master [[ord::get_db] findMaster $slice_master]
set slice_width [expr {[$master getWidth] / $units}]
set slice_height [expr {[$master getHeight] / $units}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
set west_x [snap_up $strip_width $site_width]
set east_x [snap_up [expr {$west_x + $slice_width + $spine_width}] $site_width]
set die_width [snap_up [expr {$east_x + $slice_width + $strip_width}] $site_width]
set row_pitch [snap_up [expr {$slice_height + $channel_width}] $slice_grid_y]
set die_height [snap_up [expr {3 * $row_pitch + $slice_height}] $row_height]
set channel [expr {$row_pitch - $slice_height}]
if {$channel > $channel_limit} { error "channel of $channel um is over $channel_limit um" }
puts [format "die: %.3f x %.3f um, slice %.3f x %.3f um, spine %.3f um, channel %.3f um" \
  $die_width $die_height $slice_width $slice_height [expr {$east_x - $west_x - $slice_width}] $channel]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# SLICES
# Row k holds slice k in the west column (R0) and slice k+4 mirrored in the east column, spine edges facing
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$row * $row_pitch}]
  place_macro -macro_name u_slice$row -location [list $west_x $y] -orientation R0 -exact
  place_macro -macro_name u_slice[expr {$row + 4}] -location [list $east_x $y] -orientation MY -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo_x -halo_width_y $slice_halo_y

# PINS
# The clock enters at mid-height, in the channel between rows 1 and 2 where its trunk runs east
place_pin -pin_name $clock_port -layer $pin_layer_horizontal -location [list 0 [expr {$die_height / 2.0}]] \
  -force_to_die_boundary
place_stream_pins
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

save_stage 2_floorplan
