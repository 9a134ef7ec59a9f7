# ECO 1 SETTINGS
# The ECO's stages write into their own folder and start from the routed 1.0 database of the top
source flow/spu_top/setup.tcl
set base_dir [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/spu_top"}]
set base_stage 8_final
set eco_netlist $build_dir/synth/synth.v
set target_netlist $build_dir/target.v
set base_flops_file $build_dir/base_flops.txt
file mkdir $build_dir/reports

# NEW FLOPS
# Each new flop names the flop whose clock leaf it joins and the flop after which it is stitched into that
# flop's chain. A link's sampled enable joins the ungated leaf of its tvalid, bank and words; each LINK_ENABLE
# bit joins a ROUTE bit behind the settings gate, whose enable takes the new register's write.
set new_flops {}
for {set link 0} {$link < 8} {incr link} {
  lappend new_flops [list u_link$link.enabled\$_DFFE_PP_ u_link$link.tvalid\$_DFF_P_ ungated]
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend new_flops [list u_apb_regs.link_enable\[$bit\]\$_DFFE_PP_ u_apb_regs.route\[[expr {3 * $bit}]\]\$_DFFE_PP_ \
    u_apb_regs.u_settings_gate.u_icg]
}
set new_flop_master SDFHx1_ASAP7_75t_R

# Names as the database prints them, with brackets escaped
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}
