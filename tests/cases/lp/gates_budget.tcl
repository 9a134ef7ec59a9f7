# Planted input for the slice gate stage's insertion check: the stage as it stands, with the slice's insertion
# budget set to 150 ps once the stage has read its settings, so that no tree net's latest sink keeps it
rename source source_of_tcl
proc source {args} {
  uplevel 1 [list source_of_tcl {*}$args]
  if {[lindex $args end] eq "flow/spu_slice_lp/setup.tcl"} { uplevel #0 {set insertion_budget 150.0} }
}
source flow/spu_slice_lp/gates.tcl
