# PORT CLOCK TIMING
# The block's port timing is 1.2's: the mean clock arrival at the registers must stay within 5 ps of 1.2's at SS, TT
# and FF. A new tree lands some ps off. Where a clock arrives early, a delay buffer goes in at its root, the one that
# leaves it least late; then the buffers at each clock's root are swapped between threshold flavours, which share one
# footprint, until the means come closest to 1.2's.
set flow_corners {SS TT FF}
source flow/spu_top_lp/setup.tcl
source flow/spu_top_lp/clock_means.tcl
source [file join $build_dir clock_targets.tcl]
load_stage 7_eco
set ::clock_tree_built 1
read_sdc $func_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
print_means "1.2 means" $clock_targets
print_means "before" [clock_means]

proc worst_gap {clock means} {
  set worst 0.0
  foreach corner {ss tt ff} {
    set gap [expr {[dict get $means $clock $corner] - [dict get $::clock_targets $clock $corner]}]
    if {abs($gap) > abs($worst)} { set worst $gap }
  }
  return $worst
}

# Every combination of flavours over a clock's root buffers; the first of equal gaps is kept
proc flavour_search {clock names} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set choices {{}}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "$clock root: no buffer $name" }
    set kept($name) [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set base [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
    set next {}
    foreach choice $choices {
      foreach flavour $::threshold_flavours { lappend next [concat $choice [list ${base}_ASAP7_75t_$flavour]] }
    }
    set choices $next
  }
  set best ""
  set best_gap 1e9
  foreach choice $choices {
    foreach name $names master $choice { [$block findInst $name] swapMaster [$db findMaster $master] }
    set gap [worst_gap $clock [clock_means]]
    if {abs($gap) < abs($best_gap) - 0.05} { set best $choice; set best_gap $gap }
  }
  foreach name $names master $best {
    [$block findInst $name] swapMaster [$db findMaster $master]
    [$block findInst $name] setDoNotTouch $kept($name)
  }
  puts [format "%s root: %s, worst gap %+.1f ps" $clock [join [lmap name $names master $best { list $name $master }] ", "] $best_gap]
}

# ROOT DELAYS
# Where a clock arrives early, a delay buffer goes between its pin's net and its tree's first stage, beside that
# stage so that its output wire is short; the flavour search can then only take delay off again
set block [ord::get_db_block]
set db [ord::get_db]
set delays {}
set touched {}
foreach {clock stage_name} $clock_root_stages {
  if {[worst_gap $clock [clock_means]] >= -$port_clock_tolerance} continue
  set stage [$block findInst $stage_name]
  if {$stage eq "NULL"} { error "$clock root: no first stage $stage_name" }
  set root_net [[$stage findITerm A] getNet]
  set kept_stage [$stage isDoNotTouch]
  $stage setDoNotTouch 0
  set name ${clock}_port_delay
  set delay [odb::dbInst_create $block [$db findMaster [lindex $root_delay_cells 0]] $name]
  set delay_net [odb::dbNet_create $block ${name}_net]
  $delay_net setSigType CLOCK
  [$stage findITerm A] disconnect
  [$delay findITerm A] connect $root_net
  [$delay findITerm Y] connect $delay_net
  [$stage findITerm A] connect $delay_net
  $stage setDoNotTouch $kept_stage
  lassign [$stage getLocation] x y
  $delay setLocation [expr {$x - [[$delay getMaster] getWidth]}] $y
  $delay setPlacementStatus PLACED

  set best ""
  set best_gap 1e9
  foreach cell $root_delay_cells {
    $delay swapMaster [$db findMaster $cell]
    set gap [worst_gap $clock [clock_means]]
    puts [format "%s root delay: %s, worst gap %+.1f ps" $clock $cell $gap]
    if {$gap > -0.5 && $gap < $best_gap} { set best $cell; set best_gap $gap }
  }
  if {$best eq ""} { error "no root delay cell brings $clock up to 1.2's means" }
  $delay swapMaster [$db findMaster $best]
  $delay setDoNotTouch 1
  puts [format "%s root delay: %s chosen, worst gap %+.1f ps before routing" $clock $best $best_gap]
  lappend delays $delay
  lappend touched $root_net $delay_net
  dict set clock_root_buffers $clock [concat $name [dict get $clock_root_buffers $clock]]
}

# Every other cell is locked, so that only the new buffers move
if {[llength $delays]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $delays} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $build_dir reports 7_1_clock_drc.rpt]
  filler_placement $filler_cells
  global_connect
  check_placement
  extract_parasitics -for_timing
}

# FLAVOURS
foreach {clock names} $clock_root_buffers {
  flavour_search $clock $names
}

# RESULT
set means [clock_means]
print_means "after" $means
foreach clock {clk pclk} {
  set gap [worst_gap $clock $means]
  puts [format "port clock: %s worst gap %+.1f ps against 1.2 (at most %.1f)" $clock $gap $port_clock_tolerance]
  if {abs($gap) > $port_clock_tolerance} { error "$clock mean arrival is [format %+.1f $gap] ps from 1.2's" }
}
save_stage 7_eco
report_stage 7_1_clock
