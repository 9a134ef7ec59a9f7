source flow/handoff/common.tcl
set_thread_count $threads
set corner $::env(HANDOFF_CORNER)

read_db $layout_dir/8_final.odb
# Settings of the layout tool that make its timer agree with the sign-off timer; the tool include names the file
source $::env(HANDOFF_TIMING)
foreach file [level_liberty $corner] { read_liberty $file }
read_spef [signoff_spef $corner]

# The port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_level_constraints func data 0

# TIMING MODEL
set name ${level}_[string tolower $corner]
write_timing_model -library_name $name [file join $handoff_dir $name.lib]

# TRANSITIONS AT THE INPUTS
# The model's arcs are compared at the slews that the environment's drivers give at each input
set stream [open [file join $work_dir $name.slews] w]
foreach port [all_inputs] {
  set values [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} { get_property $port $property }]
  puts $stream [join [concat [get_full_name $port] $values] \t]
}
close $stream
