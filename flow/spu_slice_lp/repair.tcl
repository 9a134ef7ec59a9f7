# RELEASE 1.3 SLICE: TIMING REPAIR AFTER THE GATES
# As the released slice's ECO step, with the ports' paths held: every cell and net between a port and its first
# or last register keeps 1.2's size and wires, so that the slice's port timing, and the block's in* arcs through
# it, stay 1.2's. Only new and resized cells move.
set flow_corners {SS FF}
source flow/spu_slice_lp/setup.tcl
file mkdir [file join $build_dir reports]
load_stage 6_gates
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_constraints
set_propagated_clock [all_clocks]
apply_wire_rc
set_extraction_rules_file $platform_dir/rcx_patterns.rules
remove_fillers
extract_parasitics -for_timing

# PORT PATHS
# Forward from each input but the clock, backward from each output, through every cell that is not a register
# or a macro
proc is_end {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}
set held_nets {}
set held_insts {}
set front {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq $clock_port} continue
  lappend front [list $net [$bterm getIoType]]
}
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net direction
    if {[dict exists $held_nets [$net getName]]} continue
    dict set held_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_end $inst] || [dict exists $held_insts [$inst getName]]} continue
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        dict set held_insts [$inst getName] $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [list [$out getNet] INPUT] }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        dict set held_insts [$inst getName] $inst
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] ni {POWER GROUND}} {
            lappend next [list [$in getNet] OUTPUT]
          }
        }
      }
    }
  }
  set front $next
}
dict for {name net} $held_nets { $net setDoNotTouch 1 }
dict for {name inst} $held_insts { $inst setDoNotTouch 1 }
puts "repair: [dict size $held_insts] cells and [dict size $held_nets] nets on the ports' paths held"

# REPAIR
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental
detailed_route -output_drc [file join $build_dir reports 7_eco_drc.rpt]
dict for {name net} $held_nets { $net setDoNotTouch 0 }
dict for {name inst} $held_insts { $inst setDoNotTouch 0 }
global_connect
check_placement
save_stage 7_eco

# FUNCTIONAL REPORT
extract_parasitics -for_timing
report_stage 7_eco
