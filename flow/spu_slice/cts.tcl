set flow_corners {SS FF}
source flow/spu_slice/setup.tcl
load_stage 4_2_place
read_sdc $func_constraints
apply_wire_rc

# SRAM CLOCKS
# The SRAM clock pins are taken off the clock net while the tree is built. Each SRAM then gets a buffer of its
# own, a twin of the leaf buffer of the nearest flop fed from the same net, so that it is balanced with the
# registers that read and write it. Hung on that leaf net itself, the SRAM pin pushed the leaf's slew at TT
# over the kit's 60 ps clock slew limit.
set block [ord::get_db_block]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend rams $inst [$pin getNet]
    $pin disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

set index 0
foreach {ram net} $rams {
  lassign [[$ram findITerm clk] getAvgXY] found x y
  set nearest ""
  set best 1e30
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best} { set best $distance; set nearest $inst }
  }
  set leaf_net [[$nearest findITerm CLK] getNet]
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  set twin [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_ram_$index]
  set ram_net [odb::dbNet_create $block clknet_ram_$index]
  $ram_net setSigType CLOCK
  [$twin findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$twin findITerm Y] connect $ram_net
  [$ram findITerm clk] connect $ram_net
  $twin setLocation [expr {$x - 2 * [[$twin getMaster] getWidth]}] [expr {$y - [[$twin getMaster] getHeight] / 2}]
  $twin setPlacementStatus PLACED
  incr index
}

# REPAIR
# Port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $func_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin
detailed_placement
global_connect
check_placement
save_stage 5_cts

# FUNCTIONAL REPORT
estimate_parasitics -placement
report_clock_skew > [file join $build_dir reports 5_cts_skew.rpt]
puts [format "clock latency to registers: %.1f ps at SS, %.1f ps at FF" [mean_clock_arrival clk ss] [mean_clock_arrival clk ff]]
report_stage 5_cts
