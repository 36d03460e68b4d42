# CLOCKS
# Every figure below that follows the core clock is worked out from this period.
set core_period 7.5
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {3.0 * $core_period / 100.0}] [get_clocks clk_core]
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
# The budgets at the slice's west edge are the top's own launch and route, which
# do not shrink with the clock.
set fetch_inputs [get_ports {fetch_req_credit fetch_word_* band_wptr_*}]
set_input_delay {*}$core -max 4.0 $fetch_inputs
set_input_delay {*}$core -min 0.0 $fetch_inputs
set cfg_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -max 4.5 $cfg_inputs
set_input_delay {*}$core -min 0.0 $cfg_inputs

# FETCH REQUEST AND READ DATA OUTPUTS
# The top's queue compares the request's urgency in the cycle that it lands, so
# the request gets the largest share of the cycle outside the slice.
set fetch_outputs [get_ports {fetch_req_valid fetch_req_band* fetch_req_word* fetch_req_tag* fetch_req_urgency*}]
set_output_delay {*}$core -max 6.0 $fetch_outputs
set_output_delay {*}$core -min 0.0 $fetch_outputs
set_output_delay {*}$core -max 4.5 [get_ports cfg_rdata*]
set_output_delay {*}$core -min 0.0 [get_ports cfg_rdata*]

# POOL LINK
# The top's 5.53 ns plus its own share on revision C's routed top, at most 0.34 ns
# on ready and 0.43 ns on the outputs, which carry no hold cells there.
set_input_delay {*}$core -max 5.9 [get_ports pool_ready]
set_input_delay {*}$core -min 0.0 [get_ports pool_ready]
set pool_outputs [get_ports {pool_valid pool_ctx* pool_epoch pool_i* pool_q*}]
set_output_delay {*}$core -max 6.0 $pool_outputs
set_output_delay {*}$core -min 0.0 $pool_outputs

# SCAN PORTS
# The top's 2.0 ns at its south edge plus its route to and from the slices
set_input_delay {*}$core -max 5.5 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 5.9 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# RESET
# rst_core_n asserts asynchronously and is released through the slice's reset
# synchronizer, so the port only needs a bound on its delay and no hold check.
# The top's route to the pin takes 3.5 ns of the core period.
set_max_delay [expr {$core_period - 3.5}] -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
