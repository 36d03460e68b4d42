# Capture mode of revision B of the slice. As the released slice's capture mode,
# but scan_en is free with the tester's budget, as at the top.

# CLOCKS
# The tester's clock, 40 ns and high for the first half, with 3% of the period as
# setup uncertainty. The lockup latches and the clock gates' test enables rely on
# the falling edge at 20 ns.
create_clock -name scan_clk -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Capture mode: scan_mode holds the clock mux on scan_clk, so every flip-flop
# that runs on clk_core in functional mode takes scan_clk, and the reset
# synchronizer is bypassed.
set_case_analysis 1 [get_ports scan_mode]
# clk_core stays low during test, so its mux input carries no clock.
set_case_analysis 0 [get_ports clk_core]
# scan_en carries no case analysis: it is a tester input that is high for the last
# shift edge and low for the capture edge. The capture edge is timed on every
# functional D input with scan_en low, the shift edges around it on every scan
# input, and the change of scan_en itself from the port, through its port buffer,
# to every scan flip-flop's enable and every clock gate's test enable.

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set capture [at_mean_arrival scan_clk]

# TESTER INPUTS AND OUTPUTS
# The tester drives every input and strobes every output on scan_clk with 20 ns
# on each side: the functional ports, the chains' ends, and the reset, which
# bypasses its synchronizer in scan mode and so has recovery and removal checks at
# every flip-flop that it clears.
set tester_inputs [delete_from_list [all_inputs] [get_ports {scan_clk clk_core scan_mode}]]
set_input_delay {*}$capture -max 20.0 $tester_inputs
set_input_delay {*}$capture -min 0.0 $tester_inputs
set_output_delay {*}$capture -max 20.0 [all_outputs]
set_output_delay {*}$capture -min 0.0 [all_outputs]
