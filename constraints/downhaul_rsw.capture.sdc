# CLOCKS
# The tester's clock, 40 ns and high for the first half, with 3% of the period as
# setup uncertainty. The lockup latches and the clock gates' test enables rely on
# the falling edge at 20 ns.
create_clock -name scan_clk -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk]

set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Capture mode: scan_mode holds every clock mux on scan_clk, so the flip-flops of
# clk_core, clk_adc and clk_ring, the ring banks' two ports and the slices all
# run on scan_clk behind their own domain's mux and tree, and the reset
# synchronizers are bypassed. Paths that cross between functional domains are
# single-cycle scan_clk paths here and carry no exception.
set_case_analysis 1 [get_ports scan_mode]
# The functional clocks stay low during test, so their mux inputs carry no clock.
set_case_analysis 0 [get_ports {clk_core clk_adc clk_ring}]
# scan_en carries no case analysis here: it is a tester input that is high for
# the last shift edge and low for the capture edge. The capture edge is timed on
# every functional D input with scan_en low, the shift edges around it on every
# scan input, and the change of scan_en itself from the port to every scan
# flip-flop's enable and every clock gate's test enable (TESTER PORTS). The
# plan, section Scan, derives the tester's budget.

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
# The tester drives every input and strobes every output on scan_clk with 20 ns
# on each side: the band, pool and ring ports, scan_en, the chains' ends, and the
# resets, which bypass their synchronizers in scan mode and so have recovery and
# removal checks at every flip-flop that they clear.
set scan_arrival [at_mean_arrival scan_clk]
set tester_inputs [delete_from_list [all_inputs] [get_ports {scan_clk clk_core clk_adc clk_ring scan_mode}]]
set_input_delay {*}$scan_arrival -max 20.0 $tester_inputs
set_input_delay {*}$scan_arrival -min 0.0 $tester_inputs
set_output_delay {*}$scan_arrival -max 20.0 [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0 [all_outputs]
