# DESIGN
set design spu_slice
set build_dir [expr {[info exists ::env(SLICE_BUILD)] ? $::env(SLICE_BUILD) : "build/spu_slice"}]
set netlist $build_dir/synth/synth.v
set func_constraints constraints/spu_slice_func.sdc
set shift_constraints constraints/spu_slice_shift.sdc
set threads [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 8) : 8}]
set_thread_count $threads

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl

# LIBRARIES
read_kit_lefs
# SS alone until the tree, SS and FF from there on for hold
if {![info exists flow_corners]} { set flow_corners SS }
read_kit_liberty $flow_corners
set_dont_use $flow_dont_use

# FLOORPLAN
# The outline was frozen at RTL freeze (budget notes): a core of 1260 sites by 504 rows and a margin of four rows,
# so a die of 70.20 x 138.24 um. The floorplan stops if the netlist no longer fits it at the target utilization.
set core_sites 1260
set core_rows 504
set core_margin 1.08               ;# four rows, also room for the pins
set target_utilization 0.54
set routed_growth 1.12             ;# scan netlist to routed cell area
set aspect_ratio 2.0               ;# core height over width, long side along the spine
set ram_halo 2.16
set ram_gap 2.16                   ;# between the stacked SRAMs, so that pins at the seam keep their spacing
set spine_edge right
set outer_edge left
set outer_ports {in_tdata* in_tvalid in_tready in_tlast in_tuser*}
set clock_port clk
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 4.32
# Frozen pin order, generated from pin_groups.csv by scripts/pin_order.py; the top reads it too
set pin_order_file flow/spu_slice/pin_order.csv

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set power_pin_layer M6

# SCAN
set scan_chains 4
set scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_enable scan_en
set scan_column_width 10.8
set scan_order_file $build_dir/scan_chains.txt

# PLACEMENT
set place_density 0.62
set tap_distance 25

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set setup_margin 25                 ;# flat timing read the correlator's pointer paths 10 to 15 ps worse than the slice alone
set hold_margin 12                  ;# sign-off read 7 ps less than the flow at FF, and flat timing reads a few ps less again

# ROUTE
set routing_adjustment 0.25
set fill_cells {}
foreach flavour $threshold_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# DERIVED CONFIGURATION
# A derivative's own settings (SLICE_SETTINGS) are read after the released ones and override them; without it
# every stage runs as released
if {[info exists ::env(SLICE_SETTINGS)]} { source $::env(SLICE_SETTINGS) }
