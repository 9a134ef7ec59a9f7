# VIEW_CORNER names the corner (SS, TT or FF); each corner is written in a session of its own,
# because with several corners loaded the fast view takes the slow clock-to-output
set flow_corners [list $::env(VIEW_CORNER)]
source flow/spu_slice/setup.tcl
load_stage 8_final
# Timer settings that agree with the sign-off timer, which times the top on these views; the tool include names the file
source $::env(LAYOUT_SIGNOFF_TIMING)
set ::clock_tree_built 1

# The top drives every pin itself, so the input drivers of the slice's constraints are left out while
# they are read, to keep the port buffer's delay out of every arc
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
read_sdc $func_constraints
rename set_driving_cell {}
rename set_driving_cell_of_constraints set_driving_cell
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

# TIMING VIEW
set views [file join $build_dir views]
file mkdir $views
set corner [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
