set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT_DIR)
file mkdir $out_dir $out_dir/stages

# LIBRARIES
# The slow corner goes first, since the first file sets the units; macro views follow it.
read_liberty {*}$env(SYNTH_LIBERTY)
read_lef {*}$env(SYNTH_LEF)
set_dont_use $env(SYNTH_DONT_USE)
# Tied pins share one tie cell through buffers; a cell for each pin made up a sixth of
# the top's cells at the ring banks.
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -shared
set_thread_count $env(SYNTH_THREADS)

# REGISTERS
# Registers keep their RTL names and polarity, even constant or equal ones, so that
# the layout and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Modules in SYNTH_BLACKBOX, such as hardened blocks, stay as boxes, and their
# Liberty views come among the macro views.
if {[info exists env(SYNTH_BLACKBOX)]} {
  foreach module $env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
  }
}
read_rtl -top $top {*}$env(SYNTH_RTL)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# RESULTS
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/$top.v
