source flow/common/platform.tcl

# SESSION
set corner $::env(FLAT_CORNER)
set threads [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]
sta::set_thread_count $threads
# Timer settings that agree with the sign-off timer; the tool include names the file
source $::env(LAYOUT_SIGNOFF_TIMING)

# NETLISTS
# The top's netlist holds the slices as instances of spu_slice, which the slice's own netlist defines
read_kit_liberty [list $corner]
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design spu_top

set slices [get_cells -filter "ref_name == spu_slice" *]
if {![llength $slices]} {
  puts "FAIL no instance of spu_slice in $::env(FLAT_TOP_NETLIST)"
  exit 1
}
set slice_names [lmap slice $slices { get_full_name $slice }]

# PARASITICS
# One extraction of the slice serves every copy, read under each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach name $slice_names {
  read_spef -path $name $::env(FLAT_SLICE_SPEF)
}

# A driver whose net has no load (an unused full-adder output) has no wire to annotate
proc unannotated_drivers {} {
  set missing {}
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} { lappend missing $name }
  }
  return $missing
}
