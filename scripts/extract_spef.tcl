source flow/common/platform.tcl

set threads [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]
sta::set_thread_count $threads

# LAYOUT
read_kit_lefs
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# EXTRACTION
# ASAP7 has one set of rules, so one file serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
