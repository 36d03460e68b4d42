# The reset bound 10 ps tighter than revision C's slice constraints set it
set_max_delay 3.99 -ignore_clock_latency -from [get_ports rst_core_n]
