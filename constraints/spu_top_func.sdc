# CLOCKS
create_clock -name clk -period 892.8 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# TEST CONTROLS
# Scan shift is off in functional operation, so every scan flop takes its D input and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation, so both resets pass through their synchronizers
set_case_analysis 0 [get_ports test_mode]

source constraints/spu_environment.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# input streams
set_input_delay {*}$core -max 400 [get_ports {in*_tdata* in*_tvalid in*_tlast in*_tuser*}]
set_input_delay {*}$core -min 0 [get_ports {in*_tdata* in*_tvalid in*_tlast in*_tuser*}]
set_output_delay {*}$core -max 400 [get_ports in*_tready]
set_output_delay {*}$core -min 0 [get_ports in*_tready]

# output links
set_output_delay {*}$core -max 445 [get_ports out*]
set_output_delay {*}$core -min 0 [get_ports out*]

# APB
set_input_delay {*}$bus -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$bus -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$bus -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$bus -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# resets, scan and test
# Chain 35 holds the pclk flops, so its two ports are timed against pclk and the other chains against clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 357.12 [get_ports [concat rst_n scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat rst_n scan_en test_mode $core_scan_in]]
set_output_delay {*}$core -max 357.12 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$bus -max 4000 [get_ports {presetn scan_in[35]}]
set_input_delay {*}$bus -min 0 [get_ports {presetn scan_in[35]}]
set_output_delay {*}$bus -max 4000 [get_ports {scan_out[35]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[35]}]

# CLOCK CROSSINGS
# The APB bridge hands requests and acknowledges between pclk and clk through two-flop synchronizers,
# so each crossing is bounded to one core period
set_max_delay -ignore_clock_latency 892.8 -from [get_clocks pclk] -to [get_clocks clk]
# No hold check on the same crossings, because the clocks have no phase relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and the held read data return from clk to pclk under the same bound
set_max_delay -ignore_clock_latency 892.8 -from [get_clocks clk] -to [get_clocks pclk]
# No hold check on the way back either
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
