# RELEASE 1.3 EDIT: ID'S BIT 0, IN METAL
# One input pin of one spare gate changes net; no cell is added, removed, moved or resized, and only the two nets
# that the pin leaves and joins are routed again.
source flow/spu_top_lp/setup.tcl
read_db $base_dir/8_final.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# THE GATE
# ECO 2's map names the spare that took each of its gates
set gate ""
set stream [open $base_dir/spares_used.tsv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name master patch_gate
  if {$patch_gate eq $id_gate} { set gate $name }
}
close $stream
if {$gate eq ""} { error "edit: $base_dir/spares_used.tsv names no spare for $id_gate" }
set inst [$block findInst $gate]
if {$inst eq "NULL"} { error "edit: $gate is not in the layout" }
if {![string match NOR2* [[$inst getMaster] getName]]} { error "edit: $gate is [[$inst getMaster] getName], not a NOR2" }
set iterm [$inst findITerm $id_gate_pin]
set old_net [$iterm getNet]
if {$old_net eq "NULL"} { error "edit: $gate/$id_gate_pin is on no net" }

# THE TIE
# The tie-low of the nearest spare cluster
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}
lassign [pin_place $iterm] x y
set best ""
set best_distance 1e9
foreach candidate [$block getInsts] {
  if {![regexp {^spare_\d+_tie_lo$} [$candidate getName]]} continue
  lassign [pin_place [$candidate findITerm L]] tie_x tie_y
  set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
  if {$distance < $best_distance} {
    set best $candidate
    set best_distance $distance
  }
}
if {$best eq ""} { error "edit: no spare tie-low in the layout" }
set low [[$best findITerm L] getNet]
if {$low eq "NULL"} { error "edit: [$best getName] drives no net" }

# REWIRING AND ROUTE
global_route -start_incremental
$iterm disconnect
$iterm connect $low
set touched [list [$old_net getName] [$low getName]]
puts [format "edit: %s/%s (%s) leaves %s for %s, %.1f um away" $gate $id_gate_pin $id_gate [$old_net getName] \
  [$low getName] $best_distance]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach net [list $old_net $low] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/edit_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
save_stage 1_edit

set stream [open $build_dir/touched_nets.txt w]
foreach name [lsort $touched] { puts $stream $name }
close $stream
# The spares in use are ECO 2's; the one whose input changed is marked
set in [open $base_dir/spares_used.tsv]
set out [open $build_dir/spares_used.tsv w]
puts $out [gets $in]
while {[gets $in line] >= 0} {
  lassign [split $line "\t"] name master patch_gate distance
  if {$name eq $gate} { set patch_gate "$patch_gate, $id_gate_pin on [$low getName] (1.3)" }
  puts $out [join [list $name $master $patch_gate $distance] "\t"]
}
close $in
close $out
set cells 0
foreach inst [$block getInsts] { incr cells }
puts "cells: $cells in the layout"

# SLEW AND LOAD
# The base layout had no slew or load over its limits, so any now are the edit's
set ::clock_tree_built 1
read_sdc $func_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $extraction_rules
set report $build_dir/reports/edit_electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set stream [open $report]
set violations [regexp -all {VIOLATED} [read $stream]]
close $stream
if {$violations} { error "edit: $violations slew or load violations at SS, in $report" }
puts "edit: no slew or load over its limit at SS"
