# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold. Both store D and drive QN,
# so the function is unchanged while scan_en is low. The instance keeps its name for equivalence.
proc scan_swap_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} continue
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
  puts "scan swap: $swapped flops"
  return $swapped
}

# SCAN STITCH
# Flops are split into equal chains by height, then ordered in a serpentine over columns of the given width.
# SDFH has only QN, so each stage inverts the shifted data.
proc scan_stitch {inputs outputs column_width buffer order_file} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / $units}] [expr {$y / $units}]]
  }
  set flops [lsort -real -index 2 $flops]
  set chains [llength $inputs]
  set count [llength $flops]
  set stream [open $order_file w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set column [expr {int($x / $column_width)}]
      set key [expr {$column % 2 ? -$y : $y}]
      lappend members [list $inst $column $key]
    }
    set members [lsort -integer -index 1 [lsort -real -index 2 $members]]
    set ordered [lmap member $members { lindex $member 0 }]
    scan_connect_chain $block $ordered [lindex $inputs $chain] [lindex $outputs $chain] $buffer $chain
    puts $stream "chain $chain [lindex $inputs $chain] [lindex $outputs $chain] [llength $ordered]"
    foreach inst $ordered { puts $stream "  [$inst getName]" }
  }
  close $stream
  puts "scan stitch: $count flops in $chains chains"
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
