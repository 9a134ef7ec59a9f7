# 1.2 CLOCK MEANS
# MEANS_ODB names the 1.2 top's final database; its means, measured by this flow's timer, are what 1.3's clock
# stage matches, so that both sides are measured alike
set flow_corners {SS TT FF}
source flow/spu_top_lp/setup.tcl
source flow/spu_top_lp/clock_means.tcl
read_db $::env(MEANS_ODB)
set ::clock_tree_built 1
read_sdc $func_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

set means [clock_means]
print_means "1.2 means" $means
set stream [open [file join $build_dir clock_targets.tcl] w]
puts $stream "set clock_targets {$means}"
close $stream
