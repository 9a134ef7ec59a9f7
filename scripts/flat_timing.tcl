source scripts/flat_design.tcl

set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set paths $::env(FLAT_PATHS)

# CONSTRAINTS
# The port budgets count from the mean arrival of the built tree, which the sign-off SDC procedure measures only with this set
set ::clock_tree_built 1
read_sdc constraints/spu_top_$mode.sdc
foreach file $::env(FLAT_CONSTRAINTS) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# SLACK
set lines {}
set faults 0
proc note {text} { lappend ::lines $text }
proc fault {text} { lappend ::lines "  FAIL $text"; incr ::faults }

# One path a group comes back, so the worst of them is taken
proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
note [format "flat %s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
foreach side {max min} {
  set path [worst_path -path_delay $side]
  if {$path eq ""} continue
  note [format "  worst %s path: %.1f ps, %s to %s" [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$setup_wns < 0} { fault [format "setup %s %s: WNS %.1f ps" $mode $corner $setup_wns] }
if {$hold_wns < 0} { fault [format "hold %s %s: WNS %.1f ps" $mode $corner $hold_wns] }

set missing [unannotated_drivers]
if {[llength $missing]} {
  fault "parasitics: [llength $missing] connected drivers have none, first [lindex $missing 0]"
}

# ACROSS THE BOUNDARY
# Worst slack of the paths into and out of each slice position, then the worst such paths in full
note [format "  %-9s %12s %12s %12s %12s" position "setup in" "setup out" "hold in" "hold out"]
set boundary_pins {}
foreach name $slice_names {
  lappend boundary_pins {*}[get_pins $name/*]
  set row {}
  foreach side {max min} {
    foreach direction {input output} {
      set pins [get_pins -filter "direction == $direction" $name/*]
      set path [worst_path -path_delay $side -through $pins]
      if {$path eq ""} {
        lappend row "-"
        continue
      }
      set slack [get_property $path slack]
      lappend row [format %.1f $slack]
      if {$slack < 0} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        fault [format "%s %s across the boundary of %s: %.1f ps, %s to %s" $check $direction $name $slack \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  note [format "  %-9s %12s %12s %12s %12s" $name {*}$row]
}

set stream [open $paths a]
foreach side {max min} {
  puts $stream "# $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] across the slice boundary"
  with_output_to_variable text {
    report_checks -path_delay $side -through $boundary_pins -group_path_count 3 -fields {slew cap fanout} -digits 1
  }
  puts $stream $text
}
close $stream

# SUMMARY
set stream [open $report a]
foreach line $lines {
  puts $line
  puts $stream $line
}
close $stream
if {$faults} { exit 1 }
