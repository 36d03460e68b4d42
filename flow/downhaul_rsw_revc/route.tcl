source [file dirname [info script]]/setup.tcl
open_top_stage 5_clock 1
keep_spares

set block [ord::get_db_block]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [report_file 6_route.congestion.rpt]

# REPAIR
estimate_parasitics -global_routing
set_max_transition $repair_max_slew [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup

# BANK OFFSETS
# Each ring bank's B_CLK offset is set from its own pair on the repaired paths.
report_bank_pairs [report_file 6_global.bank_pairs_before.csv]
plan_bank_offsets
apply_bank_offsets global global_routing
write_bank_offsets [report_file 6_global.bank_offsets.csv]
repair_timing -setup
repair_hold $hold_margin
add_slice_input_diodes
report_bank_pairs [report_file 6_global.bank_pairs.csv]
cover_late_spare_reach $spare_reach $tie_fanout
detailed_placement
global_route -start_incremental
global_route -end_incremental

# GLOBAL ROUTE DATABASE
# Saved with the global routes' parasitics for the path classes at this stage
estimate_parasitics -global_routing -spef_file [block_build]/6_global.spef
save_stage 6_global

# ANTENNAS
# The slice abstract carries each pin's gate, diffusion and metal areas inside the
# slice, so the repair counts the slices' share of every net that crosses their
# edge, and no diode goes beside the slice pins by default.
repair_antennas -ratio_margin $antenna_margin

# FILL
# Fill cells alone go in before the detailed route; decap cells break the kit's Metal1 rules.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc [report_file 6_route.drc.rpt]
check_antennas -report_file [report_file 6_route.antenna.rpt]

# EXTRACTED ROUND
# The long bank clock branches come out faster on their routes than estimated,
# hold into the banks is tight at the slow corner, and sign-off times slew at
# maximum RC. All three are judged once more on extracted parasitics.
require_constrained 6_route [concat $asynchronous_inputs [spare_clock_pins]]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef [block_build]/6_route.spef
read_spef [block_build]/6_route.spef
remove_fillers
global_route -start_incremental
set bank_schedule $clock_schedule
set clock_schedule [lmap {pin clock offset} $bank_schedule {
  if {$pin eq $bank_clock_pin} continue
  list $pin $clock $offset
}]
set clock_schedule [concat {*}$clock_schedule]
tune_bank_branches routed none 0
set clock_schedule $bank_schedule
apply_bank_offsets routed none
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_hold $hold_margin

# SHIFT MODE HOLD
# In shift mode every domain runs on scan_clk through its own tree, so chain hops
# and the bridge's crossings between the early clk_ring tree and the late clk_core
# tree need hold repair that the functional constraints never ask for. The
# session's constraints are replaced by the shift mode's for this step alone.
set_mode shift
read_constraints $shift_constraints
set_propagated_clock [all_clocks]
# The slices' scan_clk tree is balanced against the top's registers on the
# extracted wires.
tune_scan_clock routed none
repair_hold $shift_hold_margin
cover_late_spare_reach $spare_reach $tie_fanout
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc [report_file 6_route.drc.rpt]
check_antennas -report_file [report_file 6_route.antenna.rpt]

# CHECKS
require_legal_macros
require_supplies
report_ties [report_file 6_route.ties.txt] $tie_fanout $tie_reach $tie_count_limit

save_stage 6_route
