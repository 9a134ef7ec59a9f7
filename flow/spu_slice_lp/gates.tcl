# RELEASE 1.3 SLICE: THE 1.3 CLOCK GATES ON THE ROUTED 1.2 SLICE
# The 1.2 slice with spares is the start, so that the ports' registers, their input paths and their clock leaves
# stay as in 1.2 and the block's in* port arcs with them. Every placed cell is locked; the stage adds the twelve
# gates of 1.3 and the clock buffers below the queue gates, and routes the nets whose pins changed.
# - Each SRAM's leaf buffer, which drives that SRAM alone, becomes its clock gate, in the same place.
# - Each deskew queue entry's flops leave their clock leaves for a gate on the entry's load enable (found in the
#   netlist by scripts/eco_load_enables.py), with a few leaf buffers below it, one for each cluster of the
#   entry's flops. A flop whose leaf also clocks a port register or a spare flop stays on it, so that the port
#   register's arrival does not move and the spare flop keeps its neighbour; it still loads only with its entry,
#   through its multiplexer.
# The flops and gates take their 1.3 names, so that the layout's netlist names its registers as the 1.3 RTL does.
set flow_corners {SS FF}
source flow/spu_slice_lp/setup.tcl
file mkdir [file join $build_dir reports]
source $::env(LP_LOAD_ENABLES)
read_db $::env(LP_GATES_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} $name]]
  if {$inst eq "NULL"} { error "gates: no instance $name" }
  return $inst
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $::units - [$master getWidth] / 2)}] [expr {round($y * $::units - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# ARRIVALS OF 1.2
# The clock arrival at every queue flop in 1.2, which each entry's gate and buffers are to keep on average; the
# arrivals before and after are both estimated from placement, so that they compare alike
set ::clock_tree_built 1
read_sdc $func_constraints
set_propagated_clock [all_clocks]
apply_wire_rc
estimate_parasitics -placement
proc clock_arrival {pin_name} {
  return [get_property [get_pins [string map {\[ \\[ \] \\]} $pin_name]] arrival_max_rise]
}
set base_arrival {}
foreach inst [$block getInsts] {
  if {[regexp {^u_deskew\.queue_} [$inst getName]]} {
    dict set base_arrival [$inst getName] [clock_arrival "[string map {\\ {}} [$inst getName]]/CLK"]
  }
}
# The latest sink below each tree net in 1.2, from placement and from the routed wires, so that a net's latest
# sink after the change is judged as the routed figure of 1.2 with the change that placement estimates
proc latest_below {net depth} {
  set latest -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    # The queue's flops, and the gates of 1.3 that clock them, are brought to 1.2's mean arrival on their own
    if {[regexp {^u_deskew\.(queue_|g_queue.*u_gate)} [$inst getName]]} continue
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && $depth < 32} {
          set latest [expr {max($latest, [latest_below [$out getNet] [expr {$depth + 1}]])}]
        }
      }
    } else {
      set latest [expr {max($latest, [clock_arrival "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"])}]
    }
  }
  return $latest
}
proc tree_nets_of {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clknet_leaf_* [$net getName]] || ![string match clknet_* [$net getName]]} continue
    lappend nets $net
  }
  return $nets
}
set latest_estimated {}
foreach net [tree_nets_of $block] { dict set latest_estimated [$net getName] [latest_below $net 0] }
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
set latest_routed {}
foreach net [tree_nets_of $block] { dict set latest_routed [$net getName] [latest_below $net 0] }
estimate_parasitics -placement

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
set touched {}
set added {}

# TEST ENABLE
# The gates' test enable is the net on the test enable of the slice's existing gates
set scan_net ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set scan_net [[$inst findITerm SE] getNet]
    break
  }
}
if {$scan_net eq "" || $scan_net eq "NULL"} { error "gates: no existing clock gate gives the test enable net" }

# SRAM GATES
foreach ram {0 1} {
  set sram [find_inst "u_deskew.g_ram\[$ram\].u_ram.u_ram"]
  set ram_net [[$sram findITerm clk] getNet]
  set buffer [driver_of $ram_net]
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]] || [llength [$ram_net getITerms]] != 2} {
    error "gates: SRAM $ram's clock net [$ram_net getName] is not driven by a leaf buffer of its own"
  }
  set in_net [[$buffer findITerm A] getNet]
  lassign [centre $buffer] x y
  set buffer_name [$buffer getName]
  set locked [lsearch -all -inline -not -exact $locked $buffer]
  odb::dbInst_destroy $buffer
  set gate [odb::dbInst_create $block [$db findMaster $ram_gate_master] "u_deskew.g_ram\\\[$ram\\\].u_ram.u_gate.u_icg"]
  place_at $gate $x $y
  [$gate findITerm CLK] connect $in_net
  [$gate findITerm GCLK] connect $ram_net
  [$gate findITerm ENA] connect [[$sram findITerm ce_in] getNet]
  [$gate findITerm SE] connect $scan_net
  foreach net [list $in_net $ram_net [[$sram findITerm ce_in] getNet]] { dict set touched [$net getName] 1 }
  lappend added $gate
  puts [format "gates: SRAM %d, %s (%s) takes the place of leaf buffer %s" $ram [$gate getName] $ram_gate_master $buffer_name]
}

# PORT REGISTERS
# The first register after each data input and the last before each data output, found through every cell that is
# not a register or a macro; the test and reset inputs and the chains' ports, which reach every register, are left
# out. Their leaves, and every tree net above those leaves, take no new load: a leaf that clocks a
# port register keeps its queue flops, and no gate hangs on a net above a port register.
proc is_end {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}
set port_registers {}
set seen {}
set front {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] eq "NULL" || $name eq $clock_port || [lsearch -glob $unprotected_ports $name] >= 0} continue
  lappend front [list [$bterm getNet] [$bterm getIoType]]
}
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net direction
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set forward [expr {$direction eq "INPUT" && [$iterm isInputSignal]}]
      set backward [expr {$direction eq "OUTPUT" && [$iterm isOutputSignal]}]
      if {!$forward && !$backward} continue
      if {[is_end $inst]} {
        if {![[$inst getMaster] isBlock]} { dict set port_registers [$inst getName] $inst }
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} continue
        if {$forward && [$other isOutputSignal]} { lappend next [list $other_net INPUT] }
        if {$backward && [$other isInputSignal]} { lappend next [list $other_net OUTPUT] }
      }
    }
  }
  set front $next
}
set port_leaves {}
set protected {}
dict for {name inst} $port_registers {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  dict set port_leaves [$net getName] 1
  for {set depth 0} {$depth < 32 && [llength [$net getBTerms]] == 0} {incr depth} {
    dict set protected [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
    set net [[$driver findITerm A] getNet]
  }
  dict set protected [$net getName] 1
}
puts "gates: [dict size $port_registers] port registers on [dict size $port_leaves] leaves; [dict size $protected] tree nets above them take no new load"
# A leaf that clocks a spare flop keeps its queue flops too, so that the spare flop keeps the neighbour that the
# spare map names and its leaf keeps its flops
set spare_leaves 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_flop$} [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && ![dict exists $port_leaves [$net getName]]} {
    dict set port_leaves [$net getName] 1
    incr spare_leaves
  }
}
puts "gates: $spare_leaves more leaves keep their queue flops for the spare flops on them"

# QUEUE GATES
set kept 0
set gated 0
set entry_gates {}
set base_names {}
set gated_flops {}
set renamed {}
for {set entry 0} {$entry < $queue_entries} {incr entry} {
  lassign $load_enables(entry$entry) enable_name polarity count
  if {$polarity != 1} { error "gates: entry $entry's enable $enable_name is low to load" }
  set enable_net [$block findNet $enable_name]
  if {$enable_net eq "NULL"} { error "gates: no net $enable_name" }
  set flops {}
  set base_list {}
  set parents {}
  # Names as the database holds them, with escaped brackets
  set pattern [format {^u_deskew\.queue_(data|address)\\\[%d\\\]\\\[(\d+)\\\]} $entry]
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] -> field bit]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {[dict exists $port_leaves [$leaf getName]]} {
      incr kept
      set old_name [$inst getName]
      $inst rename "u_deskew.g_queue\\\[$entry\\\].$field\\\[$bit\\\]\$_DFF_P_"
      dict set renamed $old_name [$inst getName]
      continue
    }
    lappend flops $inst
    lappend base_list [dict get $base_arrival [$inst getName]]
    dict set base_names $inst [string map {\\ {}} [$inst getName]]
    # The leaf buffer's input net, and the one above it, whose arrival the gate and its buffers replace
    set leaf_buffer [driver_of $leaf]
    dict incr parents [[[$leaf_buffer findITerm A] getNet] getName]
  }
  if {[llength $flops] + $kept == 0} { error "gates: entry $entry has no flops" }
  set source_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $parents] 0]
  set source_net [$block findNet $source_name]

  # Clusters of about the leaf size, by location: a few rounds of k-means from rows sorted by y
  set clusters [expr {max(1, int(ceil([llength $flops] / double($queue_leaf_size))))}]
  set sorted [lsort -real -command {apply {{a b} {
    expr {[lindex [centre $a] 1] < [lindex [centre $b] 1] ? -1 : [lindex [centre $a] 1] > [lindex [centre $b] 1] ? 1 : 0}
  }}} $flops]
  set centres {}
  for {set c 0} {$c < $clusters} {incr c} {
    lappend centres [centre [lindex $sorted [expr {int(($c + 0.5) * [llength $sorted] / $clusters)}]]]
  }
  for {set round 0} {$round < 12} {incr round} {
    set members [lrepeat $clusters {}]
    foreach flop $flops {
      lassign [centre $flop] fx fy
      set best 0
      set best_distance 1e9
      for {set c 0} {$c < $clusters} {incr c} {
        lassign [lindex $centres $c] cx cy
        set distance [expr {abs($fx - $cx) + abs($fy - $cy)}]
        if {$distance < $best_distance} { set best $c; set best_distance $distance }
      }
      lset members $best [concat [lindex $members $best] [list $flop]]
    }
    for {set c 0} {$c < $clusters} {incr c} {
      set group [lindex $members $c]
      if {![llength $group]} continue
      set sx 0.0; set sy 0.0
      foreach flop $group { lassign [centre $flop] fx fy; set sx [expr {$sx + $fx}]; set sy [expr {$sy + $fy}] }
      lset centres $c [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }

  set gate [odb::dbInst_create $block [$db findMaster $queue_gate_master] "u_deskew.g_queue\\\[$entry\\\].u_gate.u_icg"]
  set gx 0.0; set gy 0.0
  foreach centre $centres { set gx [expr {$gx + [lindex $centre 0]}]; set gy [expr {$gy + [lindex $centre 1]}] }
  place_at $gate [expr {$gx / $clusters}] [expr {$gy / $clusters}]
  set gated_net [odb::dbNet_create $block "u_deskew.g_queue\\\[$entry\\\].entry_clk"]
  $gated_net setSigType CLOCK
  [$gate findITerm CLK] connect $source_net
  [$gate findITerm ENA] connect $enable_net
  [$gate findITerm SE] connect $scan_net
  [$gate findITerm GCLK] connect $gated_net
  lappend added $gate
  foreach net [list $source_net $enable_net $scan_net $gated_net] { dict set touched [$net getName] 1 }
  for {set c 0} {$c < $clusters} {incr c} {
    set group [lindex $members $c]
    if {![llength $group]} continue
    set buffer [odb::dbInst_create $block [$db findMaster $queue_leaf_buffer] "clkbuf_queue_${entry}_$c"]
    place_at $buffer {*}[lindex $centres $c]
    set leaf_net [odb::dbNet_create $block "clknet_queue_${entry}_$c"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $leaf_net
    lappend added $buffer
    dict set touched [$leaf_net getName] 1
    foreach flop $group {
      set clock_pin [$flop findITerm CLK]
      dict set touched [[$clock_pin getNet] getName] 1
      $clock_pin disconnect
      $clock_pin connect $leaf_net
      regexp $pattern [$flop getName] -> field bit
      set old_name [$flop getName]
      $flop rename "u_deskew.g_queue\\\[$entry\\\].$field\\\[$bit\\\]\$_DFF_P_"
      dict set renamed $old_name [$flop getName]
      lappend gated_flops $flop
      incr gated
    }
  }
  dict set entry_gates $entry [list $gate $source_net [lmap flop $flops { $flop getName }] \
    [expr {[tcl::mathop::+ 0.0 {*}$base_list] / [llength $base_list]}]]
  puts [format "gates: entry %d, %s on %s (enable %s), %d flops in %d clusters" $entry [$gate getName] $source_name \
    $enable_name [llength $flops] $clusters]
}
puts "gates: $gated queue flops gated, $kept kept on leaves that clock port registers or spare flops"

# LOAD MULTIPLEXERS
# A gated flop is clocked only in a cycle that loads it, so the hold path of its D gate is dead. Its D pin takes
# the data net, as the 1.3 RTL's register does, or the net's complement from an inverter that the entries' flops
# of that net share, placed among them. A flop whose D gate takes a function of several nets keeps it. The D
# gates left driving nothing go, with the cells before them that then drive nothing.
set inverters {}
set rewired 0
set dead {}
foreach flop $gated_flops {
  set name [dict get $base_names $flop]
  if {![dict exists $load_data $name]} continue
  lassign [dict get $load_data $name] net_name inverted
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "gates: no data net $net_name for $name" }
  set d_pin [$flop findITerm D]
  set old [$d_pin getNet]
  dict set dead [$old getName] $old
  $d_pin disconnect
  if {$inverted} {
    if {![dict exists $inverters $net_name]} {
      set inverter [odb::dbInst_create $block [$db findMaster $queue_data_inverter] "queue_data_inv_[dict size $inverters]"]
      set out [odb::dbNet_create $block "queue_data_n_[dict size $inverters]"]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $out
      dict set inverters $net_name [list $inverter $out {}]
      lappend added $inverter
      dict set touched [$out getName] 1
    }
    lassign [dict get $inverters $net_name] inverter out sinks
    $d_pin connect $out
    dict set inverters $net_name [list $inverter $out [concat $sinks [list $flop]]]
  } else {
    $d_pin connect $net
  }
  dict set touched $net_name 1
  incr rewired
}
dict for {net_name record} $inverters {
  lassign $record inverter out sinks
  set sx 0.0; set sy 0.0
  foreach sink $sinks { lassign [centre $sink] fx fy; set sx [expr {$sx + $fx}]; set sy [expr {$sy + $fy}] }
  place_at $inverter [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]
}
# Cells that now drive nothing, back from the old D nets
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] { if {[$other isInputSignal]} { return 0 } }
  }
  return 1
}
set removed 0
set front [dict values $dead]
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {[catch {$net getName}]} continue
    set driver [driver_of $net]
    if {$driver eq "" || [string match spare_* [$driver getName]] || [[$driver getMaster] isBlock]} continue
    if {[regexp {^(SDF|DFF|ICG|TIE)} [[$driver getMaster] getName]] || ![drives_nothing $driver]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [$iterm getNet]
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    set locked [lsearch -all -inline -not -exact $locked $driver]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
    incr removed
  }
  set front $next
}
puts "gates: $rewired gated flops take their data net ([dict size $inverters] inverters shared), $removed cells that drove only their old D pins removed"

# THE GATES' CLOCK
# Each queue gate and its buffers make two stages, as the two tree buffers above the leaves did, but a slower
# pair, so that a gate on its leaves' old source net brings its flops some 25 ps late, and a gate alone on a net
# one level up some 25 ps early. The gates therefore hang on branch buffers, one for each group of entries by
# height, placed at their gates' centre, each on one free tree net: a leaf is not taken, nor any net above a port
# register, whose arrival would move with the new load. A branch's one input also loads its net far less than
# its gates and their wires would, since those slow every other sink below the net. For each branch in turn,
# each free net that is not a leaf, and each size of the branch buffer, is tried and timed from placement; the
# branch takes the pair that brings its entries' mean arrivals nearest 1.2's (the largest difference least),
# while the net's latest other sink stays within the margin of the slice's insertion budget, judged as 1.2's
# routed arrival with the change that placement estimates.
proc entry_mean {names} {
  return [expr {[tcl::mathop::+ 0.0 {*}[lmap name $names { clock_arrival "[string map {\\ {}} $name]/CLK" }]] / [llength $names]}]
}
proc latest_other {net} {
  set name [$net getName]
  return [expr {[dict get $::latest_routed $name] + [latest_below $net 0] - [dict get $::latest_estimated $name]}]
}
set insertion_bound [expr {$insertion_budget - $insertion_margin}]
set tried {}
foreach net [tree_nets_of $block] {
  if {[dict exists $protected [$net getName]] || ![dict exists $latest_routed [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lappend tried $net
}
# The entries in groups by their gates' height, one branch each, taken in turn
set order [lsort -real -index 1 [lmap entry [dict keys $entry_gates] { list $entry [lindex [centre [lindex [dict get $entry_gates $entry] 0]] 1] }]]
set groups {}
for {set g 0} {$g < $queue_branches} {incr g} {
  set first [expr {$g * [llength $order] / $queue_branches}]
  set last [expr {($g + 1) * [llength $order] / $queue_branches - 1}]
  lappend groups [lmap item [lrange $order $first $last] { lindex $item 0 }]
}
set group_index 0
foreach group $groups {
  set branch [odb::dbInst_create $block [$db findMaster [lindex $queue_branch_buffers 0]] "clkbuf_queue_branch_$group_index"]
  set gx 0.0; set gy 0.0
  foreach entry $group {
    lassign [centre [lindex [dict get $entry_gates $entry] 0]] x y
    set gx [expr {$gx + $x}]; set gy [expr {$gy + $y}]
  }
  place_at $branch [expr {$gx / [llength $group]}] [expr {$gy / [llength $group]}]
  set branch_net [odb::dbNet_create $block "clknet_queue_branch_$group_index"]
  $branch_net setSigType CLOCK
  [$branch findITerm Y] connect $branch_net
  foreach entry $group {
    set clock_pin [[lindex [dict get $entry_gates $entry] 0] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $branch_net
  }
  lappend added $branch
  dict set touched [$branch_net getName] 1
  set best ""
  set best_error 1e9
  foreach net $tried {
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect $net
    foreach master $queue_branch_buffers {
      $branch swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set worst 0.0
      set means {}
      foreach entry $group {
        lassign [dict get $entry_gates $entry] gate source_net names base_mean
        set mean [entry_mean $names]
        lappend means [format %.1f [expr {$mean - $base_mean}]]
        set worst [expr {max($worst, abs($mean - $base_mean))}]
      }
      set latest [latest_other $net]
      puts [format "gates: branch %d on %s, %s: latest other sink %.1f ps; entries' means less 1.2's: %s" $group_index \
        [$net getName] $master $latest [join $means " "]]
      if {$latest <= $insertion_bound && $worst < $best_error} {
        set best [list $net $master]
        set best_error $worst
      }
    }
  }
  if {$best eq ""} { error "gates: the queue's branch $group_index finds no tree net within the insertion bound" }
  lassign $best net master
  [$branch findITerm A] disconnect
  [$branch findITerm A] connect $net
  $branch swapMaster [$db findMaster $master]
  dict set touched [$net getName] 1
  puts [format "gates: branch %d, %s on %s for entries %s, their means within %.1f ps of 1.2's" $group_index $master \
    [$net getName] [join $group ", "] $best_error]
  foreach entry $group {
    lassign [dict get $entry_gates $entry] gate source_net names base_mean
    dict set entry_gates $entry [list $gate $net $names $base_mean]
  }
  incr group_index
}
estimate_parasitics -placement
set gate_nets {}
dict for {entry record} $entry_gates {
  lassign $record gate source_net names base_mean
  set new_mean [expr {[tcl::mathop::+ 0.0 {*}[lmap name $names { clock_arrival "[string map {\\ {}} $name]/CLK" }]] / [llength $names]}]
  puts [format "gates: entry %d, estimated mean arrival %.1f ps against 1.2's %.1f ps" $entry $new_mean $base_mean]
  dict set gate_nets [$source_net getName] $source_net
}
dict for {name net} $gate_nets {
  set latest [latest_other $net]
  puts [format "gates: %s, latest other sink below at %.1f ps (1.2 routed %.1f ps), bound %.1f ps" $name $latest \
    [dict get $latest_routed $name] $insertion_bound]
}

# LEGALIZATION
# Only the added cells move; every other cell stays locked
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

foreach inst $added { foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 } } }

# ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach name [dict keys $touched] {
  set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc [file join $build_dir reports 6_gates_drc.rpt] -bottom_routing_layer M2 -top_routing_layer M6 -verbose 0
global_connect
save_stage 6_gates
# CHAINS
# No flop changes its chain or place in it; the chain order is the 1.2 slice's with the 1.3 names
set in [open $::env(LP_GATES_CHAINS)]
set out [open $build_dir/scan_chains.txt w]
set names 0
while {[gets $in line] >= 0} {
  set name [string trim $line]
  if {[dict exists $renamed $name]} {
    set line "  [dict get $renamed $name]"
    incr names
  }
  puts $out $line
}
close $in
close $out
if {$names != [dict size $renamed]} { error "gates: the chain order names $names of the [dict size $renamed] renamed flops" }

# SPARES
# The spare list of 1.2, each cluster's neighbour named as in 1.3; a cluster whose spare flop's neighbour left its
# leaf for a gate takes as neighbour the nearest flop that stays on that leaf
set in [open $::env(LP_GATES_SPARES)]
set header [gets $in]
set rows {}
while {[gets $in line] >= 0} { lappend rows [split $line "\t"] }
close $in
set cluster_neighbour {}
foreach fields $rows {
  lassign $fields name master x y cluster clock_net neighbour
  if {![string match *_flop $name] || ![dict exists $renamed $neighbour]} continue
  set flop [find_inst [string map {\\ {}} [dict get $renamed $neighbour]]]
  set spare [find_inst $name]
  set leaf [[$spare findITerm CLK] getNet]
  if {[[$flop findITerm CLK] getNet] ne $leaf} {
    lassign [centre $spare] sx sy
    set best ""
    set best_distance 1e9
    foreach iterm [$leaf getITerms] {
      set sink [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match spare_* [$sink getName]]} continue
      if {![regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} continue
      lassign [centre $sink] fx fy
      set distance [expr {abs($fx - $sx) + abs($fy - $sy)}]
      if {$distance < $best_distance} { set best $sink; set best_distance $distance }
    }
    if {$best eq ""} { error "gates: spare flop $name is left alone on its leaf [$leaf getName]" }
    set flop $best
  }
  dict set cluster_neighbour $cluster [$flop getName]
}
set out [open $build_dir/spares.tsv w]
puts $out $header
set renamed_rows 0
foreach fields $rows {
  lassign $fields name master x y cluster clock_net neighbour
  if {[dict exists $cluster_neighbour $cluster]} {
    lset fields 6 [dict get $cluster_neighbour $cluster]
    incr renamed_rows
  } elseif {[dict exists $renamed $neighbour]} {
    lset fields 6 [dict get $renamed $neighbour]
    incr renamed_rows
  }
  puts $out [join $fields "\t"]
}
close $out
puts "gates: spare list written, [dict size $cluster_neighbour] clusters with a neighbour named anew, $renamed_rows rows changed"

set stream [open $build_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $stream $name }
close $stream
puts "gates: [llength $added] cells added, [dict size $touched] nets routed again"

# FUNCTIONAL REPORT
set ::clock_tree_built 1
read_sdc $func_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_stage 6_gates
