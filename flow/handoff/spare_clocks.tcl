source flow/handoff/common.tcl
set corner $::env(HANDOFF_CORNER)
set spares $::env(HANDOFF_SPARES)

read_timer_liberty $corner
read_verilog [file join $handoff_dir $level.v]
link_design $level
read_spef [signoff_spef $corner]
set ::clock_tree_built 1
read_level_constraints func data 0

# SPARE FLOPS
# Each spare flop's clock pin and that of its named neighbour, late and early arrival of the rising edge from
# the level's clock port, with the constraints' derates
proc arrivals {name} {
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq ""} { return [list - - -] }
  set net [get_nets -quiet -of_objects $pin]
  set clocks [get_property $pin clocks]
  if {$net eq "" || ![llength $clocks]} { return [list [expr {$net eq "" ? "-" : [get_full_name $net]}] - -] }
  list [get_full_name $net] [format %.2f [get_property $pin arrival_max_rise]] [format %.2f [get_property $pin arrival_min_rise]]
}

set table [open [file join $work_dir ${level}_spare_clocks_[string tolower $corner].tsv] w]
set stream [open $spares]
gets $stream header
set columns [split $header \t]
set flops 0
while {[gets $stream line] >= 0} {
  set row [dict create {*}[concat {*}[lmap column $columns value [split $line \t] { list $column $value }]]]
  if {[dict get $row clock_net] eq "-"} continue
  set instance [dict get $row instance]
  set neighbour [dict get $row neighbour]
  puts $table [join [concat $instance [arrivals $instance] $neighbour [lrange [arrivals $neighbour] 1 2]] \t]
  incr flops
}
close $stream

# OTHER SINKS
# The late arrival at every other flop and SRAM clock pin of the level itself; the slices' clock pins at the top
# stand for the trees inside them and are left out
set sinks [lmap pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match spare_* [get_full_name $cell]] || [get_property $cell ref_name] eq "spu_slice"} continue
  set pin
}]
foreach ram $ram_cells {
  foreach inst [get_cells -quiet -filter "ref_name == $ram" *] { lappend sinks [get_pins [get_full_name $inst]/clk] }
}
set late [lmap pin $sinks { get_property $pin arrival_max_rise }]
puts $table [format "# sinks %d late from %.2f to %.2f" [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
close $table
puts "$level $corner: $flops spare flops, [llength $late] other clock sinks"
