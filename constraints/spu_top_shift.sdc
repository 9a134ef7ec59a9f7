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

# APB
set_input_delay {*}$bus -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn}]
set_input_delay {*}$bus -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn}]
set_output_delay {*}$bus -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$bus -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# every other port
set_input_delay {*}$core -max 4000 [get_ports {rst_n in*_tdata* in*_tvalid in*_tlast in*_tuser* scan_en test_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n in*_tdata* in*_tvalid in*_tlast in*_tuser* scan_en test_mode scan_in*}]
set_output_delay {*}$core -max 4000 [get_ports {in*_tready out* scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {in*_tready out* scan_out*}]

# CLOCK CROSSINGS
# The two clocks stay unrelated in shift, so the bridge's synchronizer crossings keep their functional bound
set_max_delay -ignore_clock_latency 892.8 -from [get_clocks pclk] -to [get_clocks clk]
# No hold check on the same crossings, because the clocks have no phase relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Same bound from clk back to pclk
set_max_delay -ignore_clock_latency 892.8 -from [get_clocks clk] -to [get_clocks pclk]
# No hold check on the way back either
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
