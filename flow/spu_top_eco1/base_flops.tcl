source flow/spu_top_eco1/setup.tcl
read_db $base_dir/$base_stage.odb

# 1.0 FLOPS
# Masters of every flop and clock gate after repair, so that the target netlist keeps them
set stream [open $base_flops_file w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFFHQN|ICG)} $master]} continue
  puts $stream "[$inst getName] $master"
}
close $stream
