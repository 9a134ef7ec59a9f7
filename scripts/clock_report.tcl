source flow/common/platform.tcl

# INPUTS
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)
set skew_limit 100.0

# Flat across both levels when the top's netlist is given, else the slice alone from its layout
if {[info exists ::env(FLAT_TOP_NETLIST)]} {
  set ::env(FLAT_CORNER) $corner
  source scripts/flat_design.tcl
  set insertion_limit 600.0
  set insertion_bound "limit"
  set ::clock_tree_built 1
  read_sdc constraints/spu_top_func.sdc
  set_propagated_clock [all_clocks]
} else {
  set slice_names {}
  set insertion_limit 230.0          ;# the slice's share of the 600 ps from the top's clock pin
  set insertion_bound "slice budget"
  read_kit_lefs
  read_kit_liberty [list $corner]
  read_def $::env(CLOCK_DEF)
  read_sdc constraints/spu_slice_func.sdc
  set_propagated_clock [all_clocks]
  apply_wire_rc
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
}

# SINKS
# Every flop clock pin and every SRAM clock pin of clk, at every level
set sinks {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach ram $ram_cells {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $ram" *] {
    set pin [get_pins [get_full_name $inst]/clk]
    dict set sinks [get_full_name $pin] $pin
  }
}

# INSERTION AND SKEW
# Insertion is the late arrival of the rising edge with the SDC's derates, from the clk port
set latest -1e9
set earliest 1e9
set earliest_early 1e9
set positions {}
dict for {name pin} $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late > $latest} { set latest $late; set latest_pin $name }
  if {$late < $earliest} { set earliest $late; set earliest_pin $name }
  if {$early < $earliest_early} { set earliest_early $early; set earliest_early_pin $name }
  set position [lindex [split $name /] 0]
  if {$position ni $slice_names} { set position top }
  dict lappend positions $position $late
}
set skew [expr {$latest - $earliest}]

set lines {}
lappend lines [format "corner %s: %d sinks" $corner [dict size $sinks]]
if {[llength $slice_names]} {
  lappend lines [format "  %-9s %7s %15s %15s %11s" position sinks "insertion min" "insertion max" spread]
  foreach position [concat $slice_names top] {
    if {![dict exists $positions $position]} {
      lappend lines [format "  %-9s %7d" $position 0]
      continue
    }
    set times [dict get $positions $position]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend lines [format "  %-9s %7d %12.1f ps %12.1f ps %8.1f ps" $position [llength $times] $low $high [expr {$high - $low}]]
  }
}
lappend lines [format "  insertion max %.1f ps at %s" $latest $latest_pin]
lappend lines [format "  insertion min %.1f ps at %s" $earliest $earliest_pin]
lappend lines [format "  skew %.1f ps (insertion max less insertion min, limit %.0f ps)" $skew $skew_limit]
# The window also holds the gap between one pin's own early and late arrival, so it is no skew and has no limit
lappend lines [format "  arrival window with OCV derates %.1f ps (insertion max less the earliest early arrival, %.1f ps at %s), not a skew" \
  [expr {$latest - $earliest_early}] $earliest_early $earliest_early_pin]
set faults 0
if {$latest > $insertion_limit} {
  lappend lines [format "  FAIL insertion %.1f ps is over the %s of %.0f ps" $latest $insertion_bound $insertion_limit]
  incr faults
}
if {$skew > $skew_limit} {
  lappend lines [format "  FAIL skew %.1f ps is over the limit of %.0f ps" $skew $skew_limit]
  incr faults
}
if {[dict size $sinks] == 0} {
  lappend lines "  FAIL no clock sinks found"
  incr faults
}
foreach position $slice_names {
  if {![dict exists $positions $position]} {
    lappend lines "  FAIL no clock sinks found in $position"
    incr faults
  }
}

# SPARE FLOPS
# CLOCK_SLICE_SPARES and CLOCK_TOP_SPARES name each level's spare list. A listed flop must be a sink on its
# neighbour's clock net, with no clock gate above it and no clock gate, block clock pin or SRAM on that net, because
# those pins arrive far ahead of the flops.
proc spare_flops {path} {
  set flops {}
  set stream [open $path]
  set columns [split [gets $stream] "\t"]
  while {[gets $stream line] >= 0} {
    set row {}
    foreach column $columns value [split $line "\t"] { dict set row $column [string map {\\ {}} $value] }
    if {[regexp {^(SDF|DFF)} [dict get $row type]]} { lappend flops $row }
  }
  close $stream
  return $flops
}

# Drivers up the clock tree within one level, as far as the first cell with more than one input
proc clock_drivers {pin} {
  set cells {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    lappend cells $cell
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} break
    set pin $inputs
  }
  return $cells
}

set spare_levels {}
if {[info exists ::env(CLOCK_SLICE_SPARES)]} {
  set prefixes [expr {[llength $slice_names] ? [lmap name $slice_names { string cat $name / }] : [list ""]}]
  lappend spare_levels slice $::env(CLOCK_SLICE_SPARES) $prefixes
}
if {[info exists ::env(CLOCK_TOP_SPARES)]} {
  lappend spare_levels top $::env(CLOCK_TOP_SPARES) [list ""]
}
set sink_cells {}
if {[llength $spare_levels]} {
  dict for {name pin} $sinks {
    dict set sink_cells [string range $name 0 [expr {[string last / $name] - 1}]] $pin
  }
  lappend lines [format "  %-11s %7s %8s %15s %15s" "spare level" listed counted "insertion min" "insertion max"]
}
# A spare flop may stand by a flop of another clock (pclk at the top); it is checked on that clock's net and
# counted apart, outside the insertion and skew of clk
set other_sinks {}
foreach clock [all_clocks] {
  if {[get_name $clock] eq "clk"} continue
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    dict set other_sinks [string range $name 0 [expr {[string last / $name] - 1}]] [list [get_name $clock] $pin]
  }
}
set spare_faults {}
foreach {level path prefixes} $spare_levels {
  if {![file exists $path]} {
    lappend spare_faults "no spare list $path"
    continue
  }
  set flops [spare_flops $path]
  set counted 0
  set elsewhere {}
  set times {}
  foreach prefix $prefixes {
    dict for {cell pin} $sink_cells {
      if {[string match ${prefix}spare_* $cell] && [string first / $cell [string length $prefix]] < 0} { incr counted }
    }
    foreach row $flops {
      set instance $prefix[dict get $row instance]
      if {![dict exists $sink_cells $instance] && [dict exists $other_sinks $instance]} {
        lassign [dict get $other_sinks $instance] clock pin
        set net [get_full_name [get_nets -of_objects $pin]]
        set neighbour $prefix[dict get $row neighbour]
        if {$net ne "$prefix[dict get $row clock_net]"} {
          lappend spare_faults "spare flop $instance is on $clock net $net, the spare list names [dict get $row clock_net]"
        } elseif {![dict exists $other_sinks $neighbour] ||
                  [get_full_name [get_nets -of_objects [lindex [dict get $other_sinks $neighbour] 1]]] ne $net} {
          lappend spare_faults "spare flop $instance is on $clock net $net, apart from its neighbour $neighbour"
        } else {
          dict incr elsewhere $clock
        }
        continue
      }
      if {![dict exists $sink_cells $instance]} {
        lappend spare_faults "spare flop $instance of $path is not among the clock sinks"
        continue
      }
      set pin [dict get $sink_cells $instance]
      lappend times [get_property $pin arrival_max_rise]
      set net [get_full_name [get_nets -of_objects $pin]]
      set listed_net $prefix[dict get $row clock_net]
      if {$net ne $listed_net} {
        lappend spare_faults "spare flop $instance is on clock net $net, the spare list names $listed_net"
      }
      set neighbour $prefix[dict get $row neighbour]
      if {![dict exists $sink_cells $neighbour]} {
        lappend spare_faults "neighbour $neighbour of spare flop $instance is not among the clock sinks"
      } else {
        set other [get_full_name [get_nets -of_objects [dict get $sink_cells $neighbour]]]
        if {$other ne $net} {
          lappend spare_faults "spare flop $instance is on clock net $net, its neighbour $neighbour on $other"
        }
      }
      foreach cell [clock_drivers $pin] {
        if {[string match ICG* [get_property $cell ref_name]]} {
          lappend spare_faults "spare flop $instance is clocked through the clock gate [get_full_name $cell]"
        }
      }
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set master [get_property [get_cells -of_objects $load] ref_name]
        if {[string match ICG* $master] || $master eq "spu_slice" || $master in $ram_cells} {
          lappend spare_faults "spare flop $instance shares clock net $net with [get_full_name $load]"
        }
      }
    }
  }
  set listed [expr {[llength $flops] * [llength $prefixes]}]
  if {[llength $times]} {
    lappend lines [format "  %-11s %7d %8d %12.1f ps %12.1f ps" $level $listed $counted \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  } else {
    lappend lines [format "  %-11s %7d %8d" $level $listed $counted]
  }
  dict for {clock count} $elsewhere {
    lappend lines [format "  %-11s %7s %8d on %s" $level "" $count $clock]
    incr counted $count
  }
  if {$counted != $listed} {
    lappend spare_faults "$counted spare flops counted among the sinks of the $level level, $listed listed in $path"
  }
}
foreach fault $spare_faults {
  lappend lines "  FAIL $fault"
  incr faults
}

set stream [open $report a]
foreach line $lines {
  puts $line
  puts $stream $line
}
close $stream
if {$faults} { exit 1 }
