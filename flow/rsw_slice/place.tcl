source [file dirname [info script]]/setup.tcl
open_stage 3_pdn

# ROUTING LAYERS
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
scan_stitch $scan_chains $synchronizer_first_stage

# PORT BUFFERS
buffer_ports -inputs -outputs

# RESET SYNCHRONIZER
# In shift mode the tester drives rst_core_n on scan_clk straight into the
# synchronizer's reset pins, which need removal time at the fast corner. The
# functional constraints bound the port by set_max_delay alone, so no repair sees
# that check, and a delay cell goes in front of those pins.
insert_buffer -buffer_cell $reset_delay_cell -load_pins [get_pins $reset_synchronizer_pins] \
  -buffer_name reset_delay -net_name reset_delay
set_dont_touch [get_cells reset_delay*]

# REPAIR
# scan_en is held by case analysis in the functional constraints, so its buffer tree
# has to be asked for.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
global_connect
check_placement -verbose

# CHECKS
require_legal_macros
require_supplies
require_constrained 4_place $asynchronous_inputs

# REPORTS
estimate_parasitics -placement
report_timing_summary 4_place

write_verilog [block_build]/4_place.v
save_stage 4_place
