source flow/common/platform.tcl

# INPUTS
set corner $::env(GATE_CORNER)
set report $::env(GATE_REPORT)
set new_gates $::env(GATE_NEW)

read_kit_lefs
read_kit_liberty [list $corner]
read_def $::env(GATE_DEF)
set ::clock_tree_built 1
read_sdc constraints/spu_slice_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""} {
  read_spef $::env(GATE_SPEF)
} else {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
}

# Clock pins behind a gate, through the clock buffers below it
proc gate_sinks {gate} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [[[$block findInst $gate] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# GATES
# The enable's setup slack is the clock gating check at the gate's own clock pin, so the tree below the gate, by
# which the gate's edge runs ahead of its flops, is counted
set stream [open $report w]
puts $stream "clock gate enables at $corner: setup slack at ENA, gate clock arrival, mean arrival of the flops behind it"
puts $stream [format "  %-52s %5s %10s %10s %10s %10s" gate flops slack gate_clock flops_clock advance]
set worst_new 1e9
set counted 0
foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $inst]
  set enable [get_pins $name/ENA]
  set slack [get_property $enable slack_max]
  set gate_clock [get_property [get_pins $name/CLK] arrival_max_rise]
  set sum 0.0
  set flops 0
  foreach sink [gate_sinks [string map {\\ {}} $name]] {
    set sum [expr {$sum + [get_property [get_pins $sink] arrival_max_rise]}]
    incr flops
  }
  if {$flops == 0} { error "gate $name drives no clock pin" }
  set mean [expr {$sum / $flops}]
  set new ""
  foreach pattern $new_gates {
    if {[string match $pattern $name]} { set new "new" }
  }
  if {$new ne ""} { set worst_new [expr {min($worst_new, $slack)}] }
  puts $stream [format "  %-52s %5d %7.1f ps %7.1f ps %7.1f ps %7.1f ps %s" $name $flops $slack \
    $gate_clock $mean [expr {$mean - $gate_clock}] $new]
  incr counted
}
if {$worst_new == 1e9} { error "no gate matches $new_gates" }
puts $stream [format "gate enables: %d gates, worst slack of the new gates %.1f ps at %s" $counted $worst_new $corner]
close $stream
if {$worst_new < 0} { error "a new gate's enable misses setup" }
