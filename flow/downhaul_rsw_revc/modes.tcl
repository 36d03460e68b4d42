source [file dirname [info script]]/setup.tcl

# MODE
# One session for each mode, on the routed design: a layout session holds one set
# of constraints, so func, shift and capture are repaired in turn.
set mode $env(STAGE_MODE)
set previous $env(STAGE_FROM)
set stage $env(STAGE_TO)
if {![dict exists $mode_constraints $mode]} {
  flow_fail "no constraints for mode $mode"
}
set block_constraints [list [dict get $mode_constraints $mode]]
set held_clock_pins [dict get $mode_held_clock_pins $mode]
open_top_stage $previous 1
keep_spares

# EXTRACTED TIMING
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef [block_build]/$stage.spef
read_spef [block_build]/$stage.spef
report_timing_summary $stage.before

# REPAIR
remove_fillers
set cells [cell_snapshot]
global_route -start_incremental
if {$mode eq "func"} {
  set_max_transition $repair_max_slew [current_design]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $routed_setup_margin
}
repair_hold [dict get $mode_hold_margin $mode]
if {$mode eq "func"} {
  add_slice_input_diodes
}
detailed_placement
unroute_changed $cells
global_route -end_incremental

# ANTENNAS
# The setup repair with its margin rebuffers long nets into the slices' inputs,
# whose new routes broke the antenna rule at sign-off (up to 4.4 times the ratio
# at u_slice0/fetch_word_tag[7]) with no repair after them.
repair_antennas -ratio_margin $antenna_margin
filler_placement $fill_cells
global_connect
detailed_route -output_drc [report_file $stage.drc.rpt]
check_antennas -report_file [report_file $stage.antenna.rpt]

# CHECKS
require_legal_macros
require_supplies
require_constrained $stage [concat $asynchronous_inputs [spare_clock_pins]]
report_ties [report_file $stage.ties.txt] $tie_fanout $tie_reach $tie_count_limit

save_stage $stage
