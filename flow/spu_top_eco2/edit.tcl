source flow/spu_top_eco2/setup.tcl
read_db $base_dir/8_final.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
source $patch_file
source $build_dir/found_nets.tcl

# FREE SPARES
# Read from the spare stage's map. A patch gate names a function (inverters and buffers of either strength
# serve inv and buf) or an exact kind such as buf_4.
set free {}
set stream [open $base_dir/spares.tsv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name master x y
  if {![regexp {^spare_\d+_(\w+)$} $name -> kind]} { error "spare map: no kind in $name" }
  if {$kind in {tie_hi tie_lo flop}} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "spare map: $name is not in the layout" }
  dict lappend free $kind [list $name $x $y]
}
close $stream

# SIGNALS
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} $name]]
  if {$inst eq "NULL"} { error "patch: no instance $name" }
  return $inst
}
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}
# The base net behind a signal, and the place of the pin it names; patch nets have no place yet
set base_d {}
proc signal_net {signal} {
  if {[regexp {^QN:(.+)$} $signal -> flop]} {
    set net [[[find_inst $flop] findITerm QN] getNet]
    if {$net eq "NULL"} { error "patch: $flop drives no net" }
    return $net
  }
  if {[regexp {^D:(.+)$} $signal -> flop]} {
    if {![dict exists $::base_d $flop]} { dict set ::base_d $flop [[[find_inst $flop] findITerm D] getNet] }
    return [dict get $::base_d $flop]
  }
  if {[regexp {^FN(!?):(.+)$} $signal -> complement function]} {
    return [found_net $function [expr {$complement eq "!" ? "complement" : "true"}]]
  }
  if {[regexp {^DX:(.+)$} $signal -> flop]} {
    return [[[replaced_inverter $flop] findITerm A] getNet]
  }
  set net [[ord::get_db_block] findNet eco2_$signal]
  if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] eco2_$signal] }
  return $net
}
# The inverter that drove a flop's D pin, through buffers if any; the gate that takes DX: replaces it
set replaced {}
proc replaced_inverter {flop} {
  if {[dict exists $::replaced $flop]} { return [dict get $::replaced $flop] }
  set net [signal_net D:$flop]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "patch: a net before $flop's D pin has no driver" }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      dict set ::replaced $flop $driver
      return $driver
    }
    if {![string match BUF* $master]} { error "patch: $flop's D pin is driven by [$driver getName] ($master), not an inverter" }
    set net [[$driver findITerm A] getNet]
  }
  error "patch: no inverter before $flop's D pin"
}
proc signal_place {signal} {
  if {[regexp {^FN!?:} $signal]} {
    set net [signal_net $signal]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [pin_place $iterm] }
    }
  }
  if {[regexp {^DX:(.+)$} $signal -> flop]} {
    return [pin_place [[replaced_inverter $flop] findITerm Y]]
  }
  if {[regexp {^>?(QN|D):(.+)$} $signal -> pin flop]} {
    return [pin_place [[find_inst $flop] findITerm [expr {$pin eq "QN" ? "QN" : "D"}]]]
  }
  return {}
}

# EXISTING NETS
# Of the nets that compute a wanted function, the patch taps the one with the most setup slack at SS
set ::clock_tree_built 1
read_sdc $func_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
proc found_net {function polarity} {
  if {[dict exists $::chosen_nets $function,$polarity]} { return [dict get $::chosen_nets $function,$polarity] }
  set best ""
  set best_slack -1e9
  foreach entry $::found_nets {
    lassign $entry name sense net driver master
    if {$name ne $function || $sense ne $polarity} continue
    set inst [find_inst $driver]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set slack [get_property [get_pins [string map {\[ \\\[ \] \\\]} $driver]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack > $best_slack} {
        set best [$iterm getNet]
        set best_slack $slack
      }
    }
  }
  if {$best eq ""} { error "patch: no existing net computes $function ($polarity)" }
  puts [format "tap: %s (%s) on %s, setup slack %.1f ps" $function $polarity [$best getName] $best_slack]
  dict set ::chosen_nets $function,$polarity $best
  return $best
}
set chosen_nets {}

# TARGETS
# A gate that takes a flop's D pin over stands at that flop, since the old path into the flop runs through it,
# or at the inverter that it replaces; a gate that names a place stands there.
# Every other gate aims at the mean of the pins that it meets, its patch neighbours' targets included, in a few
# rounds.
set slacks {}
foreach gate $patch {
  lassign $gate name function pins output
  if {[regexp {^>D:(.+)$} $output -> flop]} {
    dict set slacks $name [get_property [get_pins [string map {\[ \\\[ \] \\\]} $flop]/D] slack_max]
  }
}
set fixed {}
set anchored {}
foreach gate $patch {
  lassign $gate name function pins output place
  if {$place ne ""} {
    dict set fixed $name [list [signal_place $place]]
    dict set anchored $name 1e6
    continue
  }
  set inverter [lsearch -inline -regexp [dict values $pins] {^DX:}]
  if {$inverter ne ""} {
    dict set fixed $name [list [signal_place $inverter]]
    dict set anchored $name [dict get $slacks $name]
    continue
  }
  if {[regexp {^>D:} $output]} {
    dict set fixed $name [list [signal_place $output]]
    dict set anchored $name [dict get $slacks $name]
    continue
  }
  set places {}
  foreach {pin signal} $pins {
    set place [signal_place $signal]
    if {[llength $place]} { lappend places $place }
  }
  dict set fixed $name $places
}
set targets $fixed
for {set round 0} {$round < 8} {incr round} {
  set centres {}
  dict for {name places} $targets {
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    if {[llength $xs]} { dict set centres $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] }
  }
  foreach gate $patch {
    lassign $gate name function pins output
    if {[dict exists $anchored $name]} continue
    set places [dict get $fixed $name]
    set signals [concat [dict values $pins] [list $output]]
    foreach other $patch {
      lassign $other other_name other_function other_pins other_output
      if {$other_name eq $name || ![dict exists $centres $other_name]} continue
      set other_signals [concat [dict values $other_pins] [list $other_output]]
      foreach signal $signals {
        if {![regexp {:} $signal] && $signal in $other_signals} { lappend places [dict get $centres $other_name] }
      }
    }
    dict set targets $name $places
  }
}

# MAPPING
# Gates on the old paths go first, the least slack first, then the other placed gates, then the rest with more
# base pins first; each takes the nearest free spare of its function
proc rank {gate} {
  set name [lindex $gate 0]
  if {[dict exists $::anchored $name]} { return [dict get $::anchored $name] }
  return [expr {2e6 - [llength [dict get $::fixed $name]]}]
}
set order [lsort -real -command {apply {{a b} { expr {[rank $a] < [rank $b] ? -1 : [rank $a] > [rank $b] ? 1 : 0} }}} $patch]
set used {}
foreach gate $order {
  lassign $gate name function pins output
  if {![dict exists $centres $name]} { error "patch: $name meets no placed pin" }
  lassign [dict get $centres $name] x y
  set kinds [lsearch -all -inline -regexp [dict keys $free] "^${function}(_\\d+)?\$"]
  set best ""
  set best_distance 1e9
  foreach kind $kinds {
    set index 0
    foreach spare [dict get $free $kind] {
      lassign $spare spare_name spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $kind $index]
        set best_distance $distance
      }
      incr index
    }
  }
  if {$best eq ""} { error "patch: no free spare for $name ($function)" }
  lassign $best kind index
  set spare [lindex [dict get $free $kind] $index]
  dict set free $kind [lreplace [dict get $free $kind] $index $index]
  dict set used $name [list [lindex $spare 0] $best_distance]
}

# REWIRING
# A used spare's inputs leave their ties for the patch signals; an input that the gate does not name stays on
# its tie. The output drives a patch net or takes a flop's D pin over.
global_route -start_incremental
set touched {}
set stream [open $build_dir/spares_used.tsv w]
puts $stream "instance\tfunction\tpatch_gate\tdistance_um"
foreach gate $patch {
  lassign $gate name function pins output
  lassign [dict get $used $name] spare_name distance
  set inst [$block findInst $spare_name]
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: $name has no pin $pin on [[$inst getMaster] getName]" }
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    set net [signal_net $signal]
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  set y_pin [$inst findITerm Y]
  if {[regexp {^>D:(.+)$} $output -> flop]} {
    set d_pin [[find_inst $flop] findITerm D]
    if {![dict exists $base_d $flop]} { dict set base_d $flop [$d_pin getNet] }
    dict set touched [[$d_pin getNet] getName] 1
    $d_pin disconnect
    set net [signal_net [string map {. _ \[ _ \] {} \$ _} $flop]_d]
    $d_pin connect $net
  } else {
    set net [signal_net $output]
  }
  $y_pin connect $net
  dict set touched [$net getName] 1
  puts $stream [format "%s\t%s\t%s\t%.1f" $spare_name [[$inst getMaster] getName] $name $distance]
  puts [format "map: %-12s %-6s -> %s, %.1f um from its target" $name $function $spare_name $distance]
}
close $stream

# REPLACED INVERTERS
# An inverter that a patch gate replaced keeps its place; its input moves to the tie-low of the nearest cluster,
# so that it no longer loads the old path
set ties {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_tie_lo$} [$inst getName]]} { lappend ties $inst }
}
dict for {flop inverter} $replaced {
  lassign [pin_place [$inverter findITerm A]] x y
  set best ""
  set best_distance 1e9
  foreach tie $ties {
    lassign [pin_place [$tie findITerm L]] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$distance < $best_distance} {
      set best $tie
      set best_distance $distance
    }
  }
  set input [$inverter findITerm A]
  dict set touched [[$input getNet] getName] 1
  $input disconnect
  set low [[$best findITerm L] getNet]
  $input connect $low
  dict set touched [$low getName] 1
  puts [format "replaced: %s before %s, input on %s" [$inverter getName] $flop [$low getName]]
}
set stream [open $build_dir/touched_nets.txt w]
foreach net [lsort [dict keys $touched]] { puts $stream $net }
close $stream
puts "map: [llength $patch] gates on spares, [dict size $touched] nets touched"

# Nothing moved, nothing added
set cells 0
foreach inst [$block getInsts] { incr cells }
puts "cells: $cells in the layout"

# ROUTE
# Only the touched nets change; their wires are taken off and routed again on M2 to M7
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach name [dict keys $touched] {
  set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/edit_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
save_stage 1_edit

# SLEW AND LOAD
# The base layout had no slew or load over its limits, so any now are the patch's
extract_parasitics -for_timing -ext_model_file $extraction_rules
set report $build_dir/reports/edit_electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set stream [open $report]
set violations [regexp -all {VIOLATED} [read $stream]]
close $stream
if {$violations} { error "edit: $violations slew or load violations at SS, in $report" }
puts "edit: no slew or load over its limit at SS"
