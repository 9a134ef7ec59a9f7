source flow/spu_slice/setup.tcl

# PLACE_STEP global ends after the scan stitch, timing goes on from there
set step [expr {[info exists ::env(PLACE_STEP)] ? $::env(PLACE_STEP) : "all"}]
load_stage [expr {$step eq "timing" ? "4_1_global" : "3_pdn"}]
read_sdc $func_constraints
apply_wire_rc

if {$step ne "timing"} {
  # GLOBAL PLACEMENT
  global_placement -density $place_density

  # SCAN STITCH
  scan_stitch $scan_inputs $scan_outputs $scan_column_width $hold_buffer $scan_order_file
  global_connect
  save_stage 4_1_global
}

if {$step ne "global"} {
  # TIMING-DRIVEN PLACEMENT
  buffer_ports -buffer_cell $port_buffer
  global_placement -incremental -timing_driven -density $place_density
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  improve_placement
  global_connect
  check_placement
  save_stage 4_2_place

  # FUNCTIONAL REPORT
  estimate_parasitics -placement
  report_stage 4_2_place
}
