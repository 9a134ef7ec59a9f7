set flow_corners {SS FF}
source flow/spu_slice/setup.tcl
load_stage 4_2_place
read_sdc $func_constraints
apply_wire_rc

# SRAM CLOCKS
# Each SRAM's clock comes from its own gate, which opens only in a cycle with an access. The gate's clock pin is
# taken off the clock net while the tree is built. The gate then takes the place that the released slice gives the
# SRAM's own leaf buffer: hung on the input net of the leaf buffer of the nearest ungated flop, placed beside the
# SRAM's clock pin, so that the SRAM is balanced with the registers that read and write it.
set block [ord::get_db_block]
set db [ord::get_db]
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set ram_net [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$ram_net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "SRAM [$inst getName]: its clock net [$ram_net getName] is not driven by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  lappend gates $inst $gate [$gate_clock getNet]
  $gate_clock disconnect
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# A net on the free tree reaches the clock port through buffers alone
proc ungated_clock_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

foreach {ram gate net} $gates {
  lassign [[$ram findITerm clk] getAvgXY] found x y
  set nearest ""
  set best 1e30
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![ungated_clock_net [[$inst findITerm CLK] getNet]]} continue
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best} { set best $distance; set nearest $inst }
  }
  set leaf_net [[$nearest findITerm CLK] getNet]
  set leaf_buffer ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "SRAM [$ram getName]: the nearest flop [$nearest getName] has no leaf buffer"
  }
  $gate swapMaster [$db findMaster $ram_gate_master]
  [$gate findITerm CLK] connect [[$leaf_buffer findITerm A] getNet]
  $gate setLocation [expr {$x - 2 * [[$gate getMaster] getWidth]}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
  puts [format "SRAM clock: %s gated by %s (%s) on %s, beside leaf buffer %s" [$ram getName] [$gate getName] \
    $ram_gate_master [[[$leaf_buffer findITerm A] getNet] getName] [$leaf_buffer getName]]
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
