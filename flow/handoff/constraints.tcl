source flow/handoff/common.tcl
set_thread_count $threads
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# One corner a session: the budgets count from the register nearest the mean clock arrival, and that register
# can differ from corner to corner, as it does in sign-off, so each corner gets a file of its own
read_db $layout_dir/8_final.odb
foreach file [level_liberty $corner] { read_liberty $file }
read_spef [signoff_spef $corner]
set ::clock_tree_built 1
read_sdc ${constraints_prefix}_$mode.sdc
set_propagated_clock [all_clocks]
set written [file join $work_dir ${level}_${mode}_[string tolower $corner].written.sdc]
write_sdc -digits 6 $written

# REFERENCE REGISTERS
# Where the hand-off asks for the sign-off's references, every budget counts from the register that the sign-off
# run took for its clock at this mode and corner. The layout tool's own pick lies as near the mean arrival, but
# two registers within a tenth of a ps of the mean can differ by several ps in their early and late arrivals,
# and the port slack with them.
set budget {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]}
if {$::env(HANDOFF_REFERENCES) eq "signoff"} {
  set effective [file join $signoff_dir timing $mode $corner effective.sdc]
  set stream [open $effective]
  set references {}
  foreach line [split [read $stream] \n] {
    if {![regexp -- $budget $line -> clock pin]} continue
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      error "$effective counts $clock from more than one register"
    }
    dict set references $clock $pin
  }
  close $stream

  set stream [open $written]
  set lines [split [read -nonewline $stream] \n]
  close $stream
  set kept {}
  foreach line $lines {
    if {[regexp -- $budget $line -> clock pin]} {
      if {![dict exists $references $clock]} { error "$effective gives no reference register for $clock" }
      set line [string map [list "-reference_pin \[get_pins \{$pin\}\]" "-reference_pin \[get_pins \{[dict get $references $clock]\}\]"] $line]
    }
    lappend kept $line
  }
  set stream [open $written w]
  puts $stream [join $kept \n]
  close $stream
  dict for {clock pin} $references { puts "$clock: budgets counted from $pin, as in sign-off" }
}
