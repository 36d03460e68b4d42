# CLOCKS
# Every figure below that follows the core clock is worked out from this period.
set core_period 7.5
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_adc -period 24.4379 [get_ports clk_adc]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup [expr {3.0 * $core_period / 100.0}] [get_clocks clk_core]
set_clock_uncertainty -setup 0.7331 [get_clocks clk_adc]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_adc clk_ring}]

# MODE
# Functional mode holds the scan controls low, so the clock muxes pass the
# functional clocks and every scan flop and clock gate works on its data pins.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk stays low while the design runs, so its mux inputs carry no clock.
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl

# BAND INPUTS
set adc_arrival [at_mean_arrival clk_adc]
set_input_delay {*}$adc_arrival -max 11.0 [get_ports adc_*]
set_input_delay {*}$adc_arrival -min 0.0 [get_ports adc_*]

# POOL LINKS
set core_arrival [at_mean_arrival clk_core]
set pool_outputs [get_ports {pool*_valid pool*_ctx* pool*_epoch pool*_i* pool*_q*}]
set_input_delay {*}$core_arrival -max 5.53 [get_ports pool*_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports pool*_ready]
set_output_delay {*}$core_arrival -max 5.53 $pool_outputs
set_output_delay {*}$core_arrival -min 0.0 $pool_outputs

# REGISTER RING
set ring_arrival [at_mean_arrival clk_ring]
set_input_delay {*}$ring_arrival -max 16.0 [get_ports reg_ring_in_*]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports reg_ring_in_*]
set_output_delay {*}$ring_arrival -max 16.0 [get_ports reg_ring_out_*]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports reg_ring_out_*]

# SCAN PORTS
# Every chain starts and ends on a clk_core flop. The small budget leaves about
# 3 ns for the route between the south edge and the farthest slice.
set_input_delay {*}$core_arrival -max 2.0 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 2.0 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports scan_out*]

# RESETS
# Each reset asserts asynchronously and reaches only its reset synchronizers,
# so it is bounded by one cycle of its clock instead of an input delay, and has
# no hold check. The route to each slice's reset pin takes 3.5 ns, and the slices
# bound their own reset pin by the rest of the core period. The 3.5 ns bound names
# the port as well, because an exception from a port outranks one that names only
# its end pins.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 3.5 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_slice*/rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]                                ;# asynchronous reset, bounded above
set_max_delay 24.4379 -ignore_clock_latency -from [get_ports rst_adc_n]
set_false_path -hold -from [get_ports rst_adc_n]                                 ;# asynchronous reset, bounded above
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]                                ;# asynchronous reset, bounded above

# CROSSINGS
# Every path from clk_adc into clk_core ends on a two-flop synchronizer (the
# Gray write pointers, the running flags and the filled flags) or is the scan
# hop out of the clk_adc flip-flops through a lockup latch. One core period
# keeps the Gray bits of a pointer within one clk_adc cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]        ;# synchronized, bounded above

# The only paths from clk_core into clk_adc are the scan hop into the clk_adc
# flip-flops on chain 0, which carries data in shift mode alone.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]        ;# scan hop, bounded above

# Paths from clk_ring into clk_core are the bridge's request toggle and the
# ring reset flag, both synchronized, the held address, data and command,
# which stay steady while the toggle crosses, and the scan hop on chain 1. The
# bound keeps the payload ahead of its toggle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]       ;# toggle handshake, bounded above

# Paths from clk_core into clk_ring are the acknowledge toggle and the core
# reset flag, both synchronized, the read value, which is steady from one
# cycle before the acknowledge toggles, and the scan hop on chain 1.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]       ;# toggle handshake, bounded above
