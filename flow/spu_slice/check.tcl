source flow/spu_slice/setup.tcl
source flow/common/checks.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "4_1_global"}]
load_stage $stage
read_sdc $func_constraints

# FLOW CHECKS
set faults [expr {[check_constraints] + [check_macros] + [check_supplies] + [check_scan_chains $scan_inputs $scan_outputs]}]
puts "flow checks on $stage: $faults faults"
if {$faults} { exit 1 }
