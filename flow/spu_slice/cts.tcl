set flow_corners {SS FF}
source flow/spu_slice/setup.tcl
load_stage 4_2_place
read_sdc $func_constraints
apply_wire_rc
unset_case_analysis [get_ports {scan_en test_mode}]

# SRAM CLOCKS
# The SRAM clock pins are taken off the clock net while the tree is built and then hung on the leaf net of
# the nearest flop, so that the SRAMs are balanced with the registers that read and write them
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
  [$ram findITerm clk] connect [[$nearest findITerm CLK] getNet]
}

# REPAIR
# Port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $func_constraints
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement
save_stage 5_cts

# FUNCTIONAL REPORT
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_skew > [file join $build_dir reports 5_cts_skew.rpt]
puts [format "clock latency to registers: %.1f ps at SS, %.1f ps at FF" [mean_clock_arrival clk ss] [mean_clock_arrival clk ff]]
report_stage 5_cts
