# CLOCK
create_clock -name clk -period 892.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Scan shift is off in functional operation, so every scan flop takes its D input and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation, as at the top, although the slice itself does not read it
set_case_analysis 0 [get_ports test_mode]

source constraints/spu_environment.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# stream from the top's west or east strip
set_input_delay {*}$outside -max 460 [get_ports {in_tdata* in_tvalid in_tlast in_tuser*}]
set_input_delay {*}$outside -min 0 [get_ports {in_tdata* in_tvalid in_tlast in_tuser*}]
set_output_delay {*}$outside -max 460 [get_ports in_tready]
set_output_delay {*}$outside -min 0 [get_ports in_tready]

# row stage in the spine
set_input_delay {*}$outside -max 300 [get_ports {rst_n rd_valid rd_addr*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n rd_valid rd_addr*}]
set_output_delay {*}$outside -max 400 [get_ports {rd_data* rd_slot_valid crossing_done crossing_number*}]
set_output_delay {*}$outside -min 0 [get_ports {rd_data* rd_slot_valid crossing_done crossing_number*}]

# register storage in the spine
set_input_delay {*}$outside -max 400 [get_ports cfg_window*]
set_input_delay {*}$outside -min 0 [get_ports cfg_window*]
set_output_delay {*}$outside -max 400 [get_ports {status_valid status_flags*}]
set_output_delay {*}$outside -min 0 [get_ports {status_valid status_flags*}]

# scan and test
set_input_delay {*}$outside -max 357.12 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 357.12 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
