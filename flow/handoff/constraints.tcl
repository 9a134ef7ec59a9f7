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
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 [file join $work_dir ${level}_${mode}_[string tolower $corner].written.sdc]
