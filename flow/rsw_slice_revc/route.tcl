source [file dirname [info script]]/setup.tcl
open_stage 5_clock 1
keep_spares

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [report_file 6_route.congestion.rpt]

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
cover_late_spare_reach $spare_reach $tie_fanout
detailed_placement
global_route -start_incremental
global_route -end_incremental

# GLOBAL ROUTE DATABASE
# Saved with the global routes' parasitics for the path classes at this stage
estimate_parasitics -global_routing -spef_file [block_build]/6_global.spef
save_stage 6_global

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin

# FILL
# Fill cells alone go in before the detailed route; decap cells break the kit's Metal1 rules.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc [report_file 6_route.drc.rpt]

# HOLD ON EXTRACTED WIRES
# Estimates read the paths into the bank data pins up to 0.8 ns slower than
# extraction does, so the hold repair is made once more on the extracted routes.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef [block_build]/6_route.spef
read_spef [block_build]/6_route.spef
remove_fillers
set cells [cell_snapshot]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
cover_late_spare_reach $spare_reach $tie_fanout
detailed_placement
unroute_changed $cells
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc [report_file 6_route.drc.rpt]
check_antennas -report_file [report_file 6_route.antenna.rpt]

# CHECKS
require_legal_macros
require_supplies
require_constrained 6_route [concat $asynchronous_inputs [spare_clock_pins]]
report_ties [report_file 6_route.ties.txt] $tie_fanout $tie_reach

save_stage 6_route
