source flow/common/platform.tcl

# Queue flops behind a clock gate, and hold buffers, in a slice's final layout (GATED_DEF)
read_kit_lefs
read_def $::env(GATED_DEF)
set block [ord::get_db_block]

# A flop is gated when the walk up its clock net through buffers meets a clock gate before the port
proc behind_gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return 0 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![string match BUF* $master] && ![string match INV* $master]} { error "clock net [$net getName] is driven by $master" }
    set net [[$driver findITerm A] getNet]
  }
  error "clock walk from [$net getName] did not end"
}

set queue 0
set gated 0
set hold 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match hold* $name]} { incr hold }
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![string match u_deskew.g_queue* $name] && ![string match u_deskew.queue_* $name]} continue
  incr queue
  incr gated [behind_gate [[$inst findITerm CLK] getNet]]
}
if {$queue == 0} { error "no deskew queue flop found" }
puts [format "queue flops: %d, %d behind a clock gate, %d ungated" $queue $gated [expr {$queue - $gated}]]
puts "hold buffers: $hold"
