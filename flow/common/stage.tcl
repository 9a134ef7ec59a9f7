# STAGE FILES
proc stage_path {name suffix} {
  return [file join $::build_dir $name.$suffix]
}

proc load_stage {name} {
  read_db [stage_path $name odb]
}

proc save_stage {name} {
  write_db [stage_path $name odb]
  write_def [stage_path $name def]
  write_verilog [stage_path $name v]
}

# SHIFT-MODE HOLD REPAIR
# Functional repair keeps scan_en and test_mode at 0, as the functional constraints do. The shift constraints
# (both at 1, 100 MHz) are then read over them for a hold repair of their own, and the functional ones read back.
# Read this way, the shift port budgets can stand beside the functional ones, which only adds hold margin.
proc repair_shift_hold {margin} {
  read_sdc $::shift_constraints
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $margin
  read_sdc $::func_constraints
  set_propagated_clock [all_clocks]
}

# TIMING REPORTS
proc report_stage {name} {
  set report [file join $::build_dir reports $name.rpt]
  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, cell area %.1f um2, utilization %.1f%%" \
    $name [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    [design_cell_area] [expr {100.0 * [design_utilization]}]]
  puts $summary
  set stream [open [file join $::build_dir reports summary.txt] a]
  puts $stream $summary
  close $stream
}

# Standard cells and macros over the core, taps and fill excluded
proc design_cell_area {{with_macros 0}} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
    if {[$master isBlock] && !$with_macros} continue
    if {[string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
  return $area
}

proc design_utilization {} {
  set core [[ord::get_db_block] getCoreArea]
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
  return [expr {[design_cell_area 1] / $core_area}]
}
