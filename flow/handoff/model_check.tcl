source flow/handoff/common.tcl
source flow/handoff/ports.tcl
set corner $::env(HANDOFF_CORNER)
set name ${level}_[string tolower $corner]
set limit $::env(HANDOFF_MODEL_LIMIT)

# WRAPPER
# One instance of the model with every pin on a port of the same name
set ports [netlist_ports [file join $handoff_dir $level.v]]
set buses {}
foreach port $ports {
  lassign $port bit direction
  if {[regexp {^(.*)\[(\d+)\]$} $bit -> bus index]} {
    dict set buses $bus direction $direction
    dict lappend buses $bus bits $index
  } else {
    dict set buses $bit direction $direction
  }
}
set wrapper [file join $work_dir $name.wrapper.v]
set stream [open $wrapper w]
puts $stream "module ${level}_model ([join [dict keys $buses] {, }]);"
dict for {bus facts} $buses {
  set range [expr {[dict exists $facts bits] ? "\[[tcl::mathfunc::max {*}[dict get $facts bits]]:0\] " : ""}]
  puts $stream "  [dict get $facts direction] $range$bus;"
}
puts $stream "  $level u_model ([join [lmap bus [dict keys $buses] { format .%s(%s) $bus $bus }] {, }]);"
puts $stream "endmodule"
close $stream

read_liberty [file join $handoff_dir $name.lib]
read_verilog $wrapper
link_design ${level}_model

# CONSTRAINTS
# The netlist session's own, less the lines that name its library cells
set written [open [file join $work_dir $name.arcs.sdc]]
set kept [open [file join $work_dir $name.model.sdc] w]
while {[gets $written line] >= 0} {
  if {[string match *get_lib_cells* $line] || [string match current_design* $line]} continue
  puts $kept $line
}
close $written
close $kept
read_sdc [file join $work_dir $name.model.sdc]
# The timer writes no input transition that differs between early and late, so the slews are set again
set_port_slews [file join $work_dir $name.slews]
write_port_arcs [file join $work_dir $name.model.arcs]

# COMPARISON
proc read_arcs {file} {
  set arcs {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] port arc slack
    dict set arcs "$port $arc" $slack
  }
  close $stream
  return $arcs
}
set netlist [read_arcs [file join $work_dir $name.netlist.arcs]]
set model [read_arcs [file join $work_dir $name.model.arcs]]
set faults {}
set worst 0.0
set worst_key ""
dict for {key slack} $netlist {
  if {![dict exists $model $key]} {
    lappend faults "$key: the model has no such arc"
    continue
  }
  set difference [expr {[dict get $model $key] - $slack}]
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_key $key
  }
  if {abs($difference) > $limit} { lappend faults [format "%s: model %.2f ps off the netlist" $key $difference] }
}
dict for {key slack} $model {
  if {![dict exists $netlist $key]} { lappend faults "$key: the netlist has no such arc" }
}
set summary [format "%s %s: %d arcs, largest difference %.2f ps (%s), limit %.1f ps" $level $corner \
  [dict size $netlist] $worst $worst_key $limit]
puts $summary
foreach fault $faults { puts "  FAIL $fault" }
set report [open [file join $handoff_dir checks models.rpt] a]
puts $report $summary
foreach fault $faults { puts $report "  FAIL $fault" }
close $report
if {[llength $faults]} { exit 1 }
