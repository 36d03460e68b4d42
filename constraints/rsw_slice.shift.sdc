# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift mode: the clock mux passes scan_clk to every flip-flop and the chains shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# clk_core stays low during shift, so its mux input carries no clock.
set_case_analysis 0 [get_ports clk_core]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# TESTER INPUTS AND OUTPUTS
# The tester drives and strobes every port on scan_clk, the reset included, which
# bypasses its synchronizer in scan mode.
set tester_inputs [delete_from_list [all_inputs] [get_ports {scan_clk clk_core scan_mode scan_en}]]
set_input_delay {*}$shift -max 20.0 $tester_inputs
set_input_delay {*}$shift -min 0.0 $tester_inputs
set_output_delay {*}$shift -max 20.0 [all_outputs]
set_output_delay {*}$shift -min 0.0 [all_outputs]
