# FLOW CHECKS
# Each returns the number of faults and prints one line for each.

proc check_constraints {} {
  with_output_to_variable text { check_setup -verbose }
  set faults 0
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    puts "constraints: $line"
    incr faults
  }
  return $faults
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} { puts "macro: $name is not placed"; incr faults; continue }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro: $name lies outside the core"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { puts "macro: $name is off the manufacturing grid"; incr faults }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macro: $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $box
  }
  return $faults
}

proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr faults
      }
    }
  }
  return $faults
}

# Follows each chain from its input port through buffers and scan flops to its output port
proc check_scan_chains {inputs outputs} {
  set block [ord::get_db_block]
  set faults 0
  foreach input $inputs output $outputs {
    set net [[$block findBTerm $input] getNet]
    set flops 0
    set reached 0
    while {$flops < 100000} {
      set next [scan_next_stage $net $output]
      if {$next eq "port"} { set reached 1; break }
      if {$next eq ""} break
      incr flops
      set net [[$next findITerm QN] getNet]
    }
    if {$reached} {
      puts "scan: $input to $output through $flops flops"
    } else {
      puts "scan: chain from $input stops after $flops flops before $output"
      incr faults
    }
  }
  return $faults
}

# The scan flop whose SI the net reaches through buffers and inverters, or "port" at the chain's output
proc scan_next_stage {net output} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $output} { return port }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return ""
}
