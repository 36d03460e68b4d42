source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../revb1/paths.tcl

# DESIGN
# The edited DEF with the changed nets' new wiring, on the revision B1 slice
read_libraries
read_def $eco_folder/spliced.def
restore_dont_touch $eco_folder/dont_touch.txt
set_kit_rc
set ::clock_tree_built 1
read_constraints $block_constraints
set_propagated_clock [all_clocks]

set antenna_violations [check_antennas -report_file [report_file 7_finish.antenna.rpt]]
if {$antenna_violations ne "0"} {
  flow_fail "ECO: $antenna_violations antenna violations (see [report_file 7_finish.antenna.rpt])"
}
save_stage 7_finish
write_verilog [block_build]/7_finish.v

# PARASITICS
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef [block_build]/7_finish.spef
read_spef [block_build]/7_finish.spef

# REPORTS
report_clock_skew > [report_file 7_finish.skew.txt]
report_clock_schedule [report_file 7_finish.schedule.txt]
report_timing_summary 7_finish
report_eco_paths [report_file 7_finish.eco_paths.txt]
report_ties [report_file 7_finish.ties.txt] $tie_fanout $tie_reach $tie_count_limit
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 7_finish.electrical.txt]

# POWER
set_power_activity -input -activity 0.1
report_power -corner slow > [report_file 7_finish.power.txt]
