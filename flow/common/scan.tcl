# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold. Both store D and drive QN,
# so the function is unchanged while scan_en is low. The instance keeps its name for equivalence.
# Flops whose names match a pattern of keep stay plain.
proc scan_swap_flops {scan_enable {keep {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} continue
    if {[scan_name_matches [$inst getName] $keep]} { incr kept; continue }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { error "no scan twin for $name" }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan swap: $swapped flops, $kept kept plain"
  return $swapped
}

# SCAN STITCH
# Flops are split into equal chains by height, then ordered in a serpentine over columns of the given width.
# SDFH has only QN, so each stage inverts the shifted data.
# With domains, a list of clock ports one per chain, each chain takes only the flops clocked from its port,
# and the flops of a port are shared among its chains. No chain ends on a flop that matches a pattern of
# no_tail, since the chain's output would then load a synchronizer's first stage.
proc scan_stitch {inputs outputs column_width buffer order_file {domains {}} {no_tail {}}} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set chains [llength $inputs]
  if {![llength $domains]} { set domains [lrepeat $chains {}] }
  set groups {}
  foreach domain [lsort -unique $domains] { dict set groups $domain {} }
  set by_domain [expr {[dict keys $groups] ne [list {}]}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [expr {$by_domain ? [scan_clock_root $inst] : ""}]
    if {![dict exists $groups $domain]} { error "scan flop [$inst getName] is clocked from '$domain', which no chain takes" }
    lassign [$inst getLocation] x y
    dict lappend groups $domain [list $inst [expr {$x / $units}] [expr {$y / $units}]]
  }

  set stream [open $order_file w]
  set total 0
  dict for {domain flops} $groups {
    set flops [lsort -real -index 2 $flops]
    set members_chains [lsearch -all -exact $domains $domain]
    set count [llength $flops]
    set share [llength $members_chains]
    foreach chain $members_chains part [scan_range $share] {
      set first [expr {$part * $count / $share}]
      set last [expr {($part + 1) * $count / $share - 1}]
      set members {}
      foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y
        set column [expr {int($x / $column_width)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend members [list $inst $column $key]
      }
      set members [lsort -integer -index 1 [lsort -real -index 2 $members]]
      set ordered [scan_move_tail [lmap member $members { lindex $member 0 }] $no_tail]
      scan_connect_chain $block $ordered [lindex $inputs $chain] [lindex $outputs $chain] $buffer $chain
      set label [expr {$by_domain ? " $domain" : ""}]
      puts $stream "chain $chain [lindex $inputs $chain] [lindex $outputs $chain] [llength $ordered]$label"
      foreach inst $ordered { puts $stream "  [$inst getName]" }
      puts "scan chain $chain$label: [llength $ordered] flops"
    }
    incr total $count
  }
  close $stream
  puts "scan stitch: $total flops in $chains chains"
}

proc scan_range {count} {
  set values {}
  for {set index 0} {$index < $count} {incr index} { lappend values $index }
  return $values
}

proc scan_name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# The last flop that may end a chain is moved to its end
proc scan_move_tail {ordered patterns} {
  if {![llength $patterns]} { return $ordered }
  for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
    if {![scan_name_matches [[lindex $ordered $index] getName] $patterns]} {
      set tail [lindex $ordered $index]
      return [concat [lreplace $ordered $index $index] [list $tail]]
    }
  }
  error "every flop of a chain matches $patterns"
}

# The clock port behind a flop, through clock gates, buffers and inverters
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc scan_connect_chain {block ordered input output buffer chain} {
  set master [[ord::get_db] findMaster $buffer]

  # scan input buffer
  set in_net [[$block findBTerm $input] getNet]
  set head [lindex $ordered 0]
  set in_buffer [odb::dbInst_create $block $master scan_in_buffer_$chain]
  set shift_net [odb::dbNet_create $block scan_in_net_$chain]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $shift_net
  [$head findITerm SI] connect $shift_net
  $in_buffer setLocation {*}[$head getLocation]
  $in_buffer setPlacementStatus PLACED

  # shift path
  set previous $head
  foreach inst [lrange $ordered 1 end] {
    [$inst findITerm SI] connect [scan_output_net $block $previous]
    set previous $inst
  }

  # scan output buffer, replacing the constant that synthesis left on the port
  set out_net [[$block findBTerm $output] getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
  }
  set out_buffer [odb::dbInst_create $block $master scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect [scan_output_net $block $previous]
  [$out_buffer findITerm Y] connect $out_net
  $out_buffer setLocation {*}[$previous getLocation]
  $out_buffer setPlacementStatus PLACED
}

# A flop whose QN is unread gets a net of its own to carry the chain
proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}
