source flow/spu_top_eco1/setup.tcl
read_verilog $eco_netlist
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# MASTERS OF 1.0
set base_master {}
set stream [open $base_flops_file]
while {[gets $stream line] >= 0} {
  lassign [split $line " "] name master
  dict set base_master $name $master
}
close $stream

# FLOPS
# Flops of 1.0 take their 1.0 master, scan or plain; new flops become scan flops
set enable_net [[$block findBTerm $scan_enable] getNet]
set new_names [lmap flop $new_flops { lindex $flop 0 }]
set swapped 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|ICG)} $master]} continue
  if {[dict exists $base_master $name]} {
    set target [dict get $base_master $name]
  } elseif {[lsearch -exact $new_names [string map {\\ {}} $name]] >= 0} {
    set target $new_flop_master
  } else {
    error "flop $name is neither in 1.0 nor among the new flops"
  }
  if {$target eq $master} continue
  if {[string match ICG* $target] || [string match DFFHQN* $target]} {
    $inst swapMaster [$db findMaster $target]
    incr resized
    continue
  }
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $target] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
puts "target: $swapped flops swapped to scan flops, $resized resized to their 1.0 master"

# CHAINS
# The 1.0 chain order, with each new flop stitched after the flop that it names
set after {}
foreach flop $new_flops {
  lassign $flop name neighbour
  dict set after [db_name $neighbour] [db_name $name]
}
set stream [open $base_dir/scan_chains.txt]
set chains {}
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) \d+ (\S+)} $line -> chain input output domain]} {
    lappend chains [list $chain $input $output $domain]
    set members($chain) {}
    continue
  }
  set name [lindex [split [string trim $line] " "] 0]
  lappend members($chain) $name
  if {[dict exists $after $name]} {
    lappend members($chain) [dict get $after $name]
    dict unset after $name
  }
}
close $stream
if {[dict size $after]} { error "no chain holds [dict keys $after]" }

set stream [open $scan_order_file w]
foreach chain $chains {
  lassign $chain index input output domain
  set ordered [lmap name $members($index) { find_inst [string map {\\ {}} $name] }]
  scan_connect_chain $block $ordered $input $output $hold_buffer $index
  puts $stream "chain $index $input $output [llength $ordered] $domain"
  foreach name $members($index) { puts $stream "  $name" }
}
close $stream
puts "target: [llength $chains] chains stitched, [llength $new_flops] new flops among them"

write_verilog $target_netlist
