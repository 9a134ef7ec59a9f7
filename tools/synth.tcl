lassign $argv top out_dir threads rtl_dir
if {$rtl_dir eq ""} { set rtl_dir rtl }

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# LIBRARIES
# SS corner, RVT first so that it sets the units and the flops; the SRAM comes last
foreach vt {RVT LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
read_liberty $nldm/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# CELLS
# The kit bars the fractional drives and the scan and gate cells for routing and scan swap.
# DFFHQx4 has no scan twin, and the falling-edge, asynchronous and latch cells have none either.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# DESIGN
# Modules are found by file name in the RTL folder, so each level reads only what it instantiates
if {$top eq "spu_top"} {
  read_rtl -top $top -blackbox spu_slice -library_dir $rtl_dir $rtl_dir/spu_pkg.sv $rtl_dir/spu_top.sv
  set_reset_inputs {rst_n presetn}
} else {
  read_rtl -top $top -library_dir $rtl_dir $rtl_dir/spu_pkg.sv $rtl_dir/$top.sv
  set_reset_inputs rst_n
}

# RULES
# Registers keep their names and polarity so that equivalence and scan pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count [expr {min($threads, 8)}]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/${top}_func.sdc

# BUILD
file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/synth.v
