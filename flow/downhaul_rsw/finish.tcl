source [file dirname [info script]]/setup.tcl
open_top_stage 6_route 1

# PARASITICS
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef [block_build]/7_finish.spef

# REPORTS
report_clock_skew > [report_file 7_finish.skew.txt]
report_timing_summary 7_finish

# VIEWS
write_verilog [block_build]/7_finish.v

save_stage 7_finish
