# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift mode holds both scan controls high: every clock mux passes scan_clk,
# the reset synchronizers are bypassed and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The functional clocks stay low during shift, so their mux inputs carry no clock.
set_case_analysis 0 [get_ports {clk_core clk_adc clk_ring}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl

# TESTER PORTS
# The tester drives every input on scan_clk, the resets included, which bypass
# their synchronizers in scan mode.
set scan_arrival [at_mean_arrival scan_clk]
set tester_inputs [delete_from_list [all_inputs] [get_ports {scan_clk clk_core clk_adc clk_ring scan_mode scan_en}]]
set_input_delay {*}$scan_arrival -max 20.0 $tester_inputs
set_input_delay {*}$scan_arrival -min 0.0 $tester_inputs
set_output_delay {*}$scan_arrival -max 20.0 [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0 [all_outputs]
