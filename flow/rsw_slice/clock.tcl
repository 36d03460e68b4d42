source [file dirname [info script]]/setup.tcl
open_stage 4_place

# CLOCK TREE
set_routing_layers -signal $signal_layers
clock_tree_synthesis -sink_clustering_size $clock_cluster -max_skew $clock_max_skew

# PORT BUDGETS
# The port delays now count from the mean arrival at the registers, so the
# constraints are read again behind the tree before timing is repaired.
set ::clock_tree_built 1
read_constraints $block_constraints
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

# CHECKS
require_legal_macros
require_supplies
require_constrained 5_clock $asynchronous_inputs

# REPORTS
estimate_parasitics -placement
report_clock_skew > [report_file 5_clock.skew.txt]
report_timing_summary 5_clock

save_stage 5_clock
