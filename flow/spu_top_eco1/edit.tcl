source flow/spu_top_eco1/setup.tcl
source $::env(LAYOUT_ECO_NETLIST)
read_db $base_dir/$base_stage.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# 1.0 CELLS
set base_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match DECAP* [[$inst getMaster] getName]]} continue
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# FILL OF 1.0
# Fill goes back where no new cell lands, so that the rest of the layout keeps its 1.0 base layers
set stream [open $build_dir/base_fill.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![string match DECAP* [[$inst getMaster] getName]]} continue
  puts $stream "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
}
close $stream

# NETLIST
remove_fillers
global_route -start_incremental
eco_update_netlist $target_netlist

# CLOCK LEAVES
# Each new flop joins the leaf net of the flop it names. The leaf must be free of clock gates for a link's
# sampled enable, and behind the settings gate for LINK_ENABLE.
proc clock_gates_above {net} {
  set gates {}
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return $gates }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$driver getName] ($master)"
    }
  }
  error "clock path too deep"
}

set leaves [open $build_dir/clock_leaves.txt w]
foreach flop $new_flops {
  lassign $flop name neighbour gate
  set inst [find_inst $name]
  set leaf [[[find_inst $neighbour] findITerm CLK] getNet]
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} { $clock_pin disconnect }
  $clock_pin connect $leaf
  set gates [clock_gates_above $leaf]
  if {$gate eq "ungated"} {
    if {[llength $gates]} { error "$name: leaf [$leaf getName] lies behind $gates" }
  } elseif {[lsearch -exact [lmap g $gates { string map {\\ {}} $g }] $gate] < 0} {
    error "$name: leaf [$leaf getName] is not behind $gate"
  }
  set behind [expr {[llength $gates] ? [join $gates ", "] : "no gate"}]
  puts "clock leaf: $name on [$leaf getName] ($behind)"
  puts $leaves "[string map {\\ {}} $name] [$leaf getName] $behind"
}

close $leaves

# NEW CELLS
# A cell of 1.0 keeps its name, master and place. New gates take a prefix, since the new netlist reuses names
# of gates that went; the new flops keep their register names.
set new_cells {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $base_cells $name]} {
    lassign [dict get $base_cells $name] base_master location orient
    if {$master eq $base_master && [$inst getLocation] eq $location} {
      lappend kept $inst
      continue
    }
  }
  if {![regexp {^(SDFH|DFFHQN)} $master]} { $inst rename eco1_$name }
  lappend new_cells $inst
}
set removed [expr {[dict size $base_cells] - [llength $kept]}]
set stream [open $build_dir/base_cells.txt w]
set kept_names {}
foreach inst $kept {
  puts $stream [$inst getName]
  dict set kept_names [$inst getName] 1
}
close $stream
set stream [open $build_dir/removed_cells.txt w]
dict for {name cell} $base_cells {
  if {![dict exists $kept_names $name]} { puts $stream "$name [lindex $cell 0]" }
}
close $stream
puts "netlist: [llength $kept] cells of 1.0 kept, $removed removed, [llength $new_cells] new"

# PLACEMENT
# A new flop starts on the flop whose leaf it shares. Each new gate goes to the median of the boxes of its nets,
# where its wire is shortest, in a few rounds since new gates feed each other. Every 1.0 cell is then locked,
# so the new cells alone go into the nearest free sites.
foreach flop $new_flops {
  lassign $flop name neighbour
  [find_inst $name] setLocation {*}[[find_inst $neighbour] getLocation]
}
proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
set gates [lmap inst $new_cells { expr {[regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]] ? [continue] : $inst} }]
for {set round 0} {$round < 10} {incr round} {
  foreach inst $gates {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      set box_x {}
      set box_y {}
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [[$other getInst] getLocation] x y
        lappend box_x $x
        lappend box_y $y
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend box_x $x
          lappend box_y $y
        }
      }
      if {![llength $box_x]} continue
      lappend xs [tcl::mathfunc::min {*}$box_x] [tcl::mathfunc::max {*}$box_x]
      lappend ys [tcl::mathfunc::min {*}$box_y] [tcl::mathfunc::max {*}$box_y]
    }
    if {[llength $xs]} { $inst setLocation [median $xs] [median $ys] }
  }
}
foreach inst $kept { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
check_placement
set moved 0
foreach inst $kept {
  lassign [dict get $base_cells [$inst getName]] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
}
puts "placement: [llength $new_cells] new cells placed, $moved cells of 1.0 moved"
if {$moved} { error "$moved cells of 1.0 moved" }

# ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/edit_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
save_stage 1_edit
