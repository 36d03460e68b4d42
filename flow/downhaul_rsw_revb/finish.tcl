source [file dirname [info script]]/setup.tcl
open_top_stage $env(STAGE_FROM) 1
keep_spares

# The database and DEF are written ahead of the extraction, which drops the
# router's patches.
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
report_ties [report_file 7_finish.ties.txt] $tie_fanout $tie_reach $tie_count_limit
require_spare_reach $spare_reach [report_file 7_finish.spares.txt]
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -digits 3 > [report_file 7_finish.hold_$corner.txt]
  report_checks -path_delay max -corner $corner -digits 3 > [report_file 7_finish.setup_$corner.txt]
}
report_checks -path_delay min -to [get_pins {*/B_ADDR* */B_DIN* */B_MEN */B_REN */A_ADDR* */A_DIN* */A_MEN */A_WEN}] \
  -group_path_count 5 -digits 3 > [report_file 7_finish.bank_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 7_finish.electrical.txt]

# SUPPLY DROP
# An estimate with the inputs toggling in a tenth of the cycles, each slice drawing
# what its own finish reported. Sign-off measures the drop on the testbench's workload.
set_power_activity -input -activity 0.1
report_power -corner slow > [report_file 7_finish.power.txt]
set slice_power $slice_views/reports/7_finish.power.txt
if {[file exists $slice_power]} {
  set channel [open $slice_power]
  regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $channel] -> slice_watts
  close $channel
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $slice_cell} {
      set_pdnsim_inst_power -inst [$inst getName] -power $slice_watts -corner slow
    }
  }
  puts "supply drop: each slice draws $slice_watts W"
} else {
  puts "supply drop: no power figure of the slice, the slices draw nothing"
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file [report_file 7_finish.$net.voltage.csv]
}
