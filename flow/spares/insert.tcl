source $::env(SPARE_SETUP)
read_db $spare_base
set db [ord::get_db]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $build_dir/reports

# CELL LOOKUP
# Every type of the mix must be in the kit's cell list as read
dict for {kind master} [concat $spare_mix [list tie_hi $spare_tie_high tie_lo $spare_tie_low flop $spare_flop]] {
  if {[$db findMaster $master] eq "NULL"} { error "spare mix: $kind names $master, which is not in the kit's cell list" }
}
puts "spare mix: [dict size $spare_mix] gates, two tie cells and $spare_flop, all in the kit's cell list"

# BASE CELLS AND FILL
set base_cells {}
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    lappend fill $inst
  } else {
    dict set base_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
}
set placed [llength [lmap {name cell} $base_cells {
  expr {[string match TAPCELL* [lindex $cell 0]] || [[$db findMaster [lindex $cell 0]] isBlock] ? [continue] : $name}
}]]
set stream [open $build_dir/base_fill.txt w]
foreach inst $fill {
  puts $stream "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
}
close $stream
foreach inst $fill { odb::dbInst_destroy $inst }
global_route -start_incremental

# SITES
# A grid point takes a cluster when it lies on a row, clear of blocks by the keep-out
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocks [list [expr {[$box xMin] / $units - $spare_keepout}] [expr {[$box yMin] / $units - $spare_keepout}] \
    [expr {[$box xMax] / $units + $spare_keepout}] [expr {[$box yMax] / $units + $spare_keepout}]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}
proc inside {x y boxes {margin 0}} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 + $margin && $x <= $x1 - $margin && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# Denser grid over the units where changes are expected: the middle half of each unit's cells, by x and by y,
# widened by a margin
proc quartiles {values} {
  set values [lsort -real $values]
  set count [llength $values]
  return [list [lindex $values [expr {$count / 4}]] [lindex $values [expr {3 * $count / 4}]]]
}
set dense {}
foreach unit $spare_dense_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match $unit [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / $units}]
    lappend ys [expr {$y / $units}]
  }
  if {![llength $xs]} { error "spare grid: no cell matches $unit" }
  lassign [quartiles $xs] x0 x1
  lassign [quartiles $ys] y0 y1
  set x0 [expr {$x0 - $spare_dense_margin}]
  set y0 [expr {$y0 - $spare_dense_margin}]
  set x1 [expr {$x1 + $spare_dense_margin}]
  set y1 [expr {$y1 + $spare_dense_margin}]
  lappend dense [list $x0 $y0 $x1 $y1]
  puts [format "spare grid: denser over %s, %.1f to %.1f um by %.1f to %.1f um" $unit $x0 $x1 $y0 $y1]
}

# Points of the grid through the origin everywhere, and of the finer grid over the dense units; a fine point
# that falls on a coarse one is the same cluster
set core [$block getCoreArea]
lassign [list [expr {[$core xMin] / $units}] [expr {[$core yMin] / $units}] [expr {[$core xMax] / $units}] [expr {[$core yMax] / $units}]] \
  core_x0 core_y0 core_x1 core_y1
lassign $spare_origin origin_x origin_y
proc grid_points {pitch boxes} {
  lassign $pitch pitch_x pitch_y
  set found {}
  for {set line [expr {int(ceil(($::core_y0 - $::origin_y) / $pitch_y))}]} {$::origin_y + $line * $pitch_y <= $::core_y1} {incr line} {
    for {set column [expr {int(ceil(($::core_x0 - $::origin_x) / $pitch_x))}]} {$::origin_x + $column * $pitch_x <= $::core_x1} {incr column} {
      set x [expr {$::origin_x + $column * $pitch_x}]
      set y [expr {$::origin_y + $line * $pitch_y}]
      if {[llength $boxes] && ![inside $x $y $boxes]} continue
      if {![inside $x $y $::rows $::spare_edge] || [inside $x $y $::blocks]} continue
      lappend found [list [format %.3f $x] [format %.3f $y]]
    }
  }
  return $found
}
set points [grid_points $spare_pitch {}]
if {[llength $dense]} {
  foreach point [grid_points $spare_dense_pitch $dense] {
    if {$point ni $points} { lappend points $point }
  }
}
set dense_note [expr {[llength $dense] ? ", [join $spare_dense_pitch { x }] um over [join $spare_dense_units {, }]" : ""}]
puts "spare grid: [llength $points] clusters at a pitch of [join $spare_pitch { x }] um$dense_note"

# CLOCK OF A SPARE FLOP
# The neighbour must be a flop whose clock comes from the clock port through buffers and inverters alone, on a
# net that drives flops alone (no clock gate, SRAM or slice pin), so that the spare arrives with its neighbours
proc sequential {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}
proc ungated_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![sequential $master] || [[$iterm getMTerm] getName] ne "CLK"} { return 0 }
  }
  if {[llength [$net getBTerms]]} { return 0 }
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  if {[sequential [$inst getMaster]] && ![string match spare_* [$inst getName]]} { lappend flops $inst }
}
proc clock_neighbour {x y} {
  set best ""
  set best_distance $::spare_flop_reach
  foreach inst $::flops {
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units - $x}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units - $y}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance >= $best_distance} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![ungated_leaf $net]} continue
    set best $inst
    set best_distance $distance
  }
  return $best
}

# CLUSTERS
# Gate inputs go to the cluster's tie cells, outputs stay open. A flop's data, scan input and enable are tied low.
set spares {}
set cluster 0
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach point $points {
  lassign $point x y
  set prefix [format "spare_%03d" $cluster]
  set members [concat [list tie_hi $spare_tie_high tie_lo $spare_tie_low] $spare_mix]
  set neighbour [clock_neighbour $x $y]
  if {$neighbour ne ""} { lappend members flop $spare_flop }
  set offset 0
  foreach {kind master} $members {
    set master [$db findMaster $master]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setLocation [expr {round($x * $units) + $offset}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]
    dict set spares [$inst getName] [list $cluster $kind [expr {$neighbour eq "" ? "-" : [$neighbour getName]}]]
  }
  set high [odb::dbNet_create $block ${prefix}_high]
  set low [odb::dbNet_create $block ${prefix}_low]
  [[$block findInst ${prefix}_tie_hi] findITerm H] connect $high
  [[$block findInst ${prefix}_tie_lo] findITerm L] connect $low
  foreach {kind master} $members {
    set inst [$block findInst ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "VDD"} { $iterm connect $vdd; continue }
      if {$pin eq "VSS"} { $iterm connect $vss; continue }
      if {![$iterm isInputSignal]} continue
      if {$kind eq "flop" && $pin eq "CLK"} {
        $iterm connect [[$neighbour findITerm CLK] getNet]
      } elseif {$kind in $spare_tied_high} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
  }
  incr cluster
}

# PLACEMENT
# Every placed cell is locked, so the spares alone go into the nearest free sites
set base_insts [lmap inst [$block getInsts] { expr {[string match spare_* [$inst getName]] ? [continue] : $inst} }]
foreach inst $base_insts { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $base_insts { $inst setPlacementStatus PLACED }
check_placement
set moved 0
foreach inst $base_insts {
  lassign [dict get $base_cells [$inst getName]] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} { incr moved }
}
if {$moved} { error "$moved placed cells moved or changed" }

# SPARE MAP
set area 0.0
set count {}
set stream [open $build_dir/spares.tsv w]
puts $stream "instance\ttype\tx_um\ty_um\tcluster\tclock_net\tneighbour"
dict for {name spare} $spares {
  lassign $spare index kind neighbour
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
  dict incr count [$master getName]
  set clock_net -
  if {$kind eq "flop"} { set clock_net [[[$inst findITerm CLK] getNet] getName] }
  puts $stream [format "%s\t%s\t%.3f\t%.3f\t%d\t%s\t%s" $name [$master getName] [expr {[$box xMin] / $units}] \
    [expr {[$box yMin] / $units}] $index $clock_net $neighbour]
}
close $stream
dict for {master number} $count { puts "spare type: $master $number" }
puts [format "spares: %d cells in %d clusters, %d of them with a flop, %.2f um2, %.2f%% of %d placed cells; no placed cell moved" \
  [dict size $spares] $cluster [expr {[dict exists $count $spare_flop] ? [dict get $count $spare_flop] : 0}] $area [expr {100.0 * [dict size $spares] / $placed}] $placed]

# ROUTE
# Only the tie nets and the clock nets that gained a spare flop have new pins
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/spares_drc.rpt -bottom_routing_layer M2 -top_routing_layer $spare_top_layer -verbose 0

# Every net with a spare pin must carry wires now
set nets {}
dict for {name spare} $spares {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
set unrouted [lmap net [dict values $nets] { expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]} }]
if {[llength $unrouted]} { error "[llength $unrouted] spare nets have no wires: [lrange $unrouted 0 9]" }
puts "route: [dict size $nets] nets with spare pins, each wired"
save_stage 1_spares
