package require json
source flow/handoff/common.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set limit $::env(HANDOFF_SLACK_LIMIT)
set sdc [file join $handoff_dir ${level}_${mode}_[string tolower $corner].sdc]

# A plain SDC reads nothing else
set stream [open $sdc]
set text [read $stream]
close $stream
if {[regexp -line {^\s*source\s} $text]} {
  puts "Error: $sdc sources another file"
  exit 1
}

# HAND-OFF VIEWS
read_timer_liberty $corner
read_verilog [file join $handoff_dir $level.v]
link_design $level
read_spef [file join $handoff_dir ${level}_[string tolower $corner].spef]
read_sdc $sdc
check_setup -verbose

# BUDGETS
# A port is timed for both setup and hold or for neither, so a budget that lost one side shows
set lines {}
set faults 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set timed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set sides {}
  foreach side {max min} {
    if {[llength [find_timing_paths -path_delay $side $option $port]]} { lappend sides $side }
  }
  if {[llength $sides] == 1} {
    lappend lines "  FAIL $level $mode: $name is timed for [dict get {max setup min hold} $sides] alone"
    incr faults
  } elseif {[llength $sides] == 2} {
    incr timed
  }
}
lappend lines "$level $mode $corner: $timed ports timed for setup and hold"

# SLACK
# Worst slack of the paths to ports and of all others, as sign-off keeps them apart
proc worst_slacks {side} {
  set worst [dict create port "" inside ""]
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set kind [expr {[get_property [get_property $path endpoint] is_port] ? "port" : "inside"}]
    set slack [get_property $path slack]
    if {[dict get $worst $kind] eq "" || $slack < [dict get $worst $kind]} { dict set worst $kind $slack }
  }
  return $worst
}

set stream [open [file join $signoff_dir report.json]]
set items {}
foreach item [dict get [json::json2dict [read $stream]] checks slack items] {
  dict set items [dict get $item name] [dict get $item text]
}
close $stream

set checked {}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set found [worst_slacks $side]
  foreach {kind name} [list inside $check/$mode/$corner port output_$check/$mode/$corner] {
    lappend checked $kind $name [dict get $found $kind]
  }
}
foreach {kind name ours} $checked {
  set theirs ""
  if {[dict exists $items $name]} { set theirs [expr {1000.0 * [lindex [dict get $items $name] 0]}] }
  if {$ours eq "" && $theirs eq ""} continue
  if {$ours eq "" || $theirs eq ""} {
    lappend lines "  FAIL $level $name: [expr {$ours eq "" ? "no path here" : "no sign-off figure"}]"
    incr faults
    continue
  }
  set difference [expr {abs($ours - $theirs) < 0.005 ? 0.0 : $ours - $theirs}]
  set line [format "%s %s: %.2f ps, sign-off %.2f ps, off by %+.2f ps (limit %.1f)" \
    $level $name $ours $theirs $difference $limit]
  if {abs($difference) > $limit} {
    set line "  FAIL $line"
    incr faults
  }
  lappend lines $line
}
set report [open [file join $handoff_dir checks constraints.rpt] a]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {$faults} { exit 1 }
