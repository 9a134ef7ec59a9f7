source flow/common/platform.tcl

set level $::env(HANDOFF_LEVEL)
set layout_dir $::env(HANDOFF_LAYOUT)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set signoff_dir $::env(HANDOFF_RUN)
set threads [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]

# CONSTRAINTS
# A release that gives the level constraints of its own names them by prefix, as constraints/spu_slice_compact
set constraints_prefix constraints/$level
if {[info exists ::env(HANDOFF_CONSTRAINTS)] && $::env(HANDOFF_CONSTRAINTS) ne ""} {
  set constraints_prefix $::env(HANDOFF_CONSTRAINTS)
}

# LIBERTY
# The sequential libraries come from run-time copies in which the clock gates' gated-clock arc has no condition,
# as in sign-off. With the condition, a gate whose enable or test enable is held at 1 passes no rising edge, and
# its registers go untimed in shift.
proc kit_liberty {corner} {
  lmap file [liberty_files $corner] {
    if {[string match *_SEQ_* $file]} { file join $::work_dir kit [file tail $file] } else { set file }
  }
}

# Every cell and macro that the level places; the top reads the slice through the slice's hand-off model
proc level_liberty {corner} {
  set files [kit_liberty $corner]
  if {$::level eq "spu_top"} { lappend files [file join $::handoff_dir spu_slice_[string tolower $corner].lib] }
  return $files
}

# In the timer. The kit's libraries have timing groups on output pins, which it skips with a warning that
# sign-off suppresses too.
proc read_timer_liberty {corner} {
  suppress_msg 1212
  foreach file [level_liberty $corner] { read_liberty $file }
}

# The level's highest supply layer, from its locked limits
proc supply_layer {} {
  set stream [open signoff/$::level.limits.toml]
  set text [read $stream]
  close $stream
  if {[regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $text -> layer]} { return $layer }
  if {[regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> layer]} { return $layer }
  error "signoff/$::level.limits.toml names no top layer"
}

proc signoff_spef {corner} {
  file join $::signoff_dir parasitics $corner.spef
}

# PORTS
# {name direction} of every port bit, from the declarations of the netlist's module
proc netlist_ports {netlist} {
  set stream [open $netlist]
  set ports {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction high low name]} continue
    if {$high eq ""} {
      lappend ports [list $name $direction]
      continue
    }
    for {set bit $low} {$bit <= $high} {incr bit} { lappend ports [list "$name\[$bit\]" $direction] }
  }
  close $stream
  return $ports
}

# CONSTRAINTS
# Reads the level's SDC of a mode with no driving cell on a clock port, since the timing model would count
# that driver into every arc. With drivers "none" the data inputs lose theirs too, and with zero_budgets every
# port delay becomes 0 at the edge of its clock's port, without the reference pin.
proc read_level_constraints {mode drivers zero_budgets} {
  rename set_driving_cell driving_cell_of_constraints
  proc set_driving_cell {args} [format {
    if {"%s" eq "none"} return
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set ports [lmap port [get_ports [lindex $args end]] {
      if {[get_full_name $port] in $clock_ports} continue
      set port
    }]
    if {[llength $ports]} { driving_cell_of_constraints {*}[lrange $args 0 end-1] $ports }
  } $drivers]
  if {$zero_budgets} {
    foreach command {set_input_delay set_output_delay} {
      rename $command ${command}_of_constraints
      proc $command {args} [format {
        set kept {}
        set words {}
        for {set at 0} {$at < [llength $args]} {incr at} {
          set word [lindex $args $at]
          if {$word eq "-reference_pin"} {
            incr at
          } elseif {$word eq "-clock"} {
            lappend kept $word [lindex $args [incr at]]
          } elseif {[string match -* $word]} {
            lappend kept $word
          } else {
            lappend words $word
          }
        }
        %s_of_constraints {*}$kept 0 [lindex $words end]
      } $command]
    }
  }

  read_sdc ${::constraints_prefix}_$mode.sdc

  rename set_driving_cell {}
  rename driving_cell_of_constraints set_driving_cell
  if {$zero_budgets} {
    foreach command {set_input_delay set_output_delay} {
      rename $command {}
      rename ${command}_of_constraints $command
    }
  }
  set_propagated_clock [all_clocks]
}
