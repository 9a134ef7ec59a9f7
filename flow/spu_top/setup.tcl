# DESIGN
set design spu_top
set build_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/spu_top"}]
set netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$build_dir/synth/synth.v"}]
set func_constraints constraints/spu_top_func.sdc
set shift_constraints constraints/spu_top_shift.sdc
set threads [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]
set_thread_count $threads

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

# SLICE VIEWS
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/spu_slice/views"}]
set slice_lef $slice_views/spu_slice.lef
set slice_master spu_slice

# LIBRARIES
# SS alone until the tree, SS and FF from there on for hold. The slice's timing view of each corner
# joins the kit's.
read_kit_lefs
read_lef $slice_lef
if {![info exists flow_corners]} { set flow_corners SS }
read_kit_liberty $flow_corners
foreach corner $flow_corners {
  set slice_liberty $slice_views/spu_slice_[string tolower $corner].lib
  if {[llength $flow_corners] == 1} {
    read_liberty $slice_liberty
  } else {
    read_liberty -corner [string tolower $corner] $slice_liberty
  }
}
set_dont_use $flow_dont_use

# FLOORPLAN
set strip_width 4.0                ;# port buffers outside each slice column
set spine_width 40.0
set channel_width 10.0             ;# between rows of slices
set channel_limit 12.0
set slice_grid_y 2.16              ;# row height and M4 pitch both divide it, so slice pins meet the top's tracks
set slice_halo_x 0.108             ;# two sites, so no rail of a strip touches a slice
set slice_halo_y 0.27              ;# one row, so no rail lies on a slice edge
set tap_distance 25

# PINS
set pin_layer_horizontal M4
set pin_layers_vertical {M5 M7}
set pin_corner_clearance 1.0
set clock_port clk
set north_ports {apb_* scan_* test_mode pclk presetn rst_n}

# Streams enter beside their own slice, links leave the spine's south end, the rest sit on its north end.
# The edges come from the placed slices.
proc constrain_pins {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set spine_left 0
  set spine_right [expr {[[$block getDieArea] xMax] / $units}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_master} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set spine_left [expr {max($spine_left, [$box xMax] / $units)}]
    } else {
      set spine_right [expr {min($spine_right, [$box xMin] / $units)}]
    }
    regexp {(\d+)$} [$inst getName] -> slice
    set low($slice) [expr {[$box yMin] / $units}]
    set high($slice) [expr {[$box yMax] / $units}]
    set edge($slice) [expr {[$inst getOrient] eq "R0" ? "left" : "right"}]
  }
  # The top and bottom rows reach the die's edges, so pins there keep clear of the slice corners
  set spine_north_south [expr {$spine_left + $::pin_corner_clearance}]-[expr {$spine_right - $::pin_corner_clearance}]
  foreach slice [lsort -integer [array names low]] {
    set_io_pin_constraint -pin_names [lmap port [get_ports out${slice}_*] { get_name $port }] \
      -region bottom:$spine_north_south
  }
  set north {}
  foreach pattern $::north_ports {
    foreach port [get_ports $pattern] { lappend north [get_name $port] }
  }
  set_io_pin_constraint -pin_names $north -region top:$spine_north_south
}

# Each stream port faces its slice's own pin across the strip, at the offset of the slice's frozen pin order
set slice_pin_order flow/spu_slice/pin_order.csv
proc place_stream_pins {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set die_right [expr {[[$block getDieArea] xMax] / $units}]
  set stream [open $::slice_pin_order]
  set outer {}
  while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string match pin,* $line]} continue
    lassign [split $line ,] name edge layer offset
    if {$edge eq "west"} { lappend outer $name $layer $offset }
  }
  close $stream
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_master} continue
    regexp {(\d+)$} [$inst getName] -> slice
    set bottom [expr {[[$inst getBBox] yMin] / $units}]
    set x [expr {[$inst getOrient] eq "R0" ? 0 : $die_right}]
    foreach {name layer offset} $outer {
      set port [regsub {^in_} $name in${slice}_]
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} { error "slice pin $name has no top port $port" }
      place_pin -pin_name $port -layer $layer -location [list $x [expr {$bottom + $offset}]] -force_to_die_boundary
      foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
      incr placed
    }
  }
  puts "stream pins: $placed placed from $::slice_pin_order"
}

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
# Chains 32 to 34 take the clk flops and chain 35 the pclk flops, so no chain crosses between the clocks
set scan_inputs {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}
set scan_outputs {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}
set scan_domains {clk clk clk pclk}
set scan_enable scan_en
# The port stages stand in series with the slice chains, so they stay plain flops outside every chain
set scan_plain_flops {scan_in_stage* scan_out_stage*}
# A chain that ended on a synchronizer's first stage would take that stage out to a port
set scan_no_tail {*_sync.stage1*}
set scan_column_width 10.8
set scan_order_file $build_dir/scan_chains.txt

# PLACEMENT
set place_density 0.65

# POWER GRID
set sram_band_width 20.0           ;# the slice's SRAM column and its halo, at the spine edge
set bump_pitch 50.0                ;# per rail, VDD and VSS alternating every half pitch up each column
set bump_size 16.0
set supply_volts 0.7

# CLOCK TREE
set trunk_buffer BUFx12f_ASAP7_75t_R
set tree_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 60              ;# of the 100 ps across both levels, the rest left to the slice
set hold_margin 10

# ROUTE AND FILL
# Each threshold needs fill of its own implant
set filler_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}
set extraction_rules $platform_dir/rcx_patterns.rules
# The kit leaves M8 and M9 without resistance, which stops the drop analysis; values of the extraction rules
set power_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# DERIVED CONFIGURATION
# A derivative's own settings (TOP_SETTINGS) are read after the released ones and override them; without it every
# stage runs as released
if {[info exists ::env(TOP_SETTINGS)]} { source $::env(TOP_SETTINGS) }
