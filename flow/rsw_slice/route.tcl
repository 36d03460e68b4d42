source [file dirname [info script]]/setup.tcl
open_stage 5_clock 1

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [report_file 6_route.congestion.rpt]

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# FILL
# Fill cells alone go in before the detailed route; decap cells break the kit's Metal1 rules.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc [report_file 6_route.drc.rpt]
check_antennas -report_file [report_file 6_route.antenna.rpt]

# CHECKS
require_legal_macros
require_supplies
require_constrained 6_route $asynchronous_inputs

save_stage 6_route
