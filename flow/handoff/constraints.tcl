source flow/handoff/common.tcl
set_thread_count $threads
set mode $::env(HANDOFF_MODE)
set corners {SS TT FF}

read_db $layout_dir/8_final.odb
define_corners {*}[string tolower $corners]
foreach corner $corners {
  foreach file [level_liberty $corner] { read_liberty -corner [string tolower $corner] $file }
}
foreach corner $corners { read_spef -corner [string tolower $corner] [signoff_spef $corner] }

# One file serves every corner, so each budget counts from the register nearest the mean clock arrival at all
# three corners at once
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 [file join $work_dir ${level}_$mode.written.sdc]
