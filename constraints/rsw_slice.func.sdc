# CLOCKS
create_clock -name clk_core -period 8.5106 [get_ports clk_core]
set_clock_uncertainty -setup 0.2553 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# MODE
# Functional mode: the clock mux passes clk_core and the chains do not shift.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk stays low while the slice runs, so its mux input carries no clock.
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# FETCH, POINTER AND CONFIGURATION INPUTS
set top_inputs [get_ports {fetch_req_credit fetch_word_* band_wptr_* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -max 5.0 $top_inputs
set_input_delay {*}$core -min 0.0 $top_inputs

# FETCH REQUEST AND READ DATA OUTPUTS
set top_outputs [get_ports {fetch_req_valid fetch_req_band* fetch_req_word* fetch_req_tag* fetch_req_urgency* cfg_rdata*}]
set_output_delay {*}$core -max 5.0 $top_outputs
set_output_delay {*}$core -min 0.0 $top_outputs

# POOL LINK
set_input_delay {*}$core -max 5.8 [get_ports pool_ready]
set_input_delay {*}$core -min 0.0 [get_ports pool_ready]
set pool_outputs [get_ports {pool_valid pool_ctx* pool_epoch pool_i* pool_q*}]
set_output_delay {*}$core -max 5.8 $pool_outputs
set_output_delay {*}$core -min 0.0 $pool_outputs

# SCAN PORTS
set_input_delay {*}$core -max 5.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 5.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# RESET
# rst_core_n asserts asynchronously and is released through the slice's reset
# synchronizer, so the port only needs a bound on its delay and no hold check.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
