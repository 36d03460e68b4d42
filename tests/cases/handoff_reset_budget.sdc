# The reset bound 10 ps tighter than the slice's constraints set it
set_max_delay 4.99 -ignore_clock_latency -from [get_ports rst_core_n]
