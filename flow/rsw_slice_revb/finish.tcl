source [file dirname [info script]]/setup.tcl
open_stage $env(STAGE_FROM) 1
keep_spares

# PARASITICS
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef [block_build]/7_finish.spef
read_spef [block_build]/7_finish.spef

# REPORTS
report_clock_skew > [report_file 7_finish.skew.txt]
report_timing_summary 7_finish
report_ties [report_file 7_finish.ties.txt] $tie_fanout $tie_reach
require_spare_reach $spare_reach [report_file 7_finish.spares.txt]
require_port_buffers $clock_inputs

# SUPPLY DROP
# An estimate with the inputs toggling in a tenth of the cycles; sign-off measures
# the drop on the testbench's workload.
set_power_activity -input -activity 0.1
report_power -corner slow > [report_file 7_finish.power.txt]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -voltage_file [report_file 7_finish.$net.voltage.csv]
}

# VIEWS
write_verilog [block_build]/7_finish.v
write_sdc [block_build]/$block_top.sdc
write_abstract_lef -bloat_occupied_layers [block_build]/$block_top.lef

save_stage 7_finish
