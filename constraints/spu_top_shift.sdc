# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# TEST CONTROLS
# Scan shift is on, so every scan flop takes its SI input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode is on, so both resets come straight from their pins
set_case_analysis 1 [get_ports test_mode]

source constraints/spu_environment.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# APB, and chain 35, which holds the pclk flops
set_input_delay {*}$bus -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn scan_in[35]}]
set_input_delay {*}$bus -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn scan_in[35]}]
set_output_delay {*}$bus -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[35]}]
set_output_delay {*}$bus -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[35]}]

# every other port
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [concat [get_ports {rst_n in*_tdata* in*_tvalid in*_tlast in*_tuser* scan_en test_mode}] [get_ports $core_scan_in]]
set core_outputs [concat [get_ports {in*_tready out*}] [get_ports $core_scan_out]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# CLOCK CROSSINGS
# The two clocks stay unrelated in shift, so the bridge's synchronizer crossings keep their functional bound
set_max_delay -ignore_clock_latency 892.8 -from [get_clocks pclk] -to [get_clocks clk]
# No hold check on the same crossings, because the clocks have no phase relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Same bound from clk back to pclk
set_max_delay -ignore_clock_latency 892.8 -from [get_clocks clk] -to [get_clocks pclk]
# No hold check on the way back either
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
