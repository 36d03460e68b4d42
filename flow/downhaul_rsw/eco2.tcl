source [file dirname [info script]]/setup.tcl

# SLICE VIEWS
# The slice's views of every mode, so that capture mode times into its pins.
foreach corner {slow fast} {
  set slice_lib($corner) $slice_views/rsw_slice_all_modes_$corner.lib
}
set capture_constraints {constraints/downhaul_rsw.capture.sdc}

# START
# The routed top of release 1.1, read where make built it, with its own extraction.
set start $env(ECO_START)
read_kit $block_macros
read_slice_views
read_db $start.odb
set_kit_rc
set ::clock_tree_built 1
read_constraints $capture_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $start.spef
}
set block [ord::get_db_block]
set before [cell_snapshot]

# SCAN ENABLE FEEDS
# In capture mode the tester's scan_en reaches each slice's scan_en pin through two
# inverters, ahead of the slice's late scan_clk arrival, and the slice view's hold
# check at that pin binds at the fast corner. Each pin below the margin gets one
# delay cell of its own. scan_en is held in functional and shift modes, so no path
# of those modes changes.
set scan_enable_delay_cell sg13g2_dlygate4sd3_1
set scan_enable_hold_margin 0.1
set feeds {}
foreach slice [slice_names] {
  set pin [get_pins $slice/$scan_enable]
  set slack [get_property $pin slack_min]
  puts [format "ECO: %s/%s capture hold slack %.3f ns" $slice $scan_enable $slack]
  if {$slack < $scan_enable_hold_margin} {
    lappend feeds $slice
  }
}
if {![llength $feeds]} {
  flow_fail "ECO: no slice scan_en pin misses its capture hold margin"
}

remove_fillers
set added_cells {}
foreach slice $feeds {
  set inst [insert_buffer -load_pins [get_pins $slice/$scan_enable] -buffer_cell $scan_enable_delay_cell \
    -buffer_name eco2_${scan_enable}_$slice -net_name eco2_${scan_enable}_$slice]
  lappend added_cells [$block findInst [get_name $inst]]
}
puts "ECO: [llength $added_cells] delay cells on the slices' scan_en feeds"

# The route stage put an antenna diode beside each slice input, since the slice's
# abstract has no antenna figures. The diode follows the pin onto the new net.
foreach slice $feeds inst $added_cells {
  set pin_net [[[$block findInst $slice] findITerm $scan_enable] getNet]
  set feed_net [[$inst findITerm A] getNet]
  set moved 0
  foreach iterm [$feed_net getITerms] {
    set diode [$iterm getInst]
    if {[[$diode getMaster] getName] ne $antenna_cell} continue
    $iterm disconnect
    $iterm connect $pin_net
    incr moved
  }
  if {$moved != 1} {
    flow_fail "ECO: $moved antenna diodes beside $slice/$scan_enable, not one"
  }
}

# PLACEMENT
# Each delay cell goes beside the slice pin that it drives, where the feed's route
# already ends, and is legalized into free sites with every start cell locked.
set held_status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells $inst] >= 0} continue
  dict set held_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $added_cells slice $feeds {
  set pin_box [[[$block findInst $slice] findITerm $scan_enable] getBBox]
  $inst setLocation [expr {[$pin_box xMin] - [dbu $antenna_offset]}] [$pin_box yMin]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held_status $name]} {
    $inst setPlacementStatus [dict get $held_status $name]
  }
}

# ROUTING
# Wires of the split feeds and the new nets are laid; every other wire stays.
global_route -start_incremental
unroute_changed $before
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc [report_file 9_eco.drc.rpt]
set antenna_violations [check_antennas -report_file [report_file 9_eco.antenna.rpt]]
puts "ECO: check_antennas gave $antenna_violations"
if {$antenna_violations ne "0"} {
  flow_fail "ECO: antenna violations on the routed wires (see [report_file 9_eco.antenna.rpt])"
}

# CHANGES
# Fill cells are taken out and placed again around the new cells, so they are
# counted apart.
set after [cell_snapshot]
set changes {added {} removed {} changed {}}
set fill_changes 0
foreach name [dict keys $after] {
  if {![dict exists $before $name]} {
    set kind added
  } elseif {[dict get $after $name] ne [dict get $before $name]} {
    set kind changed
  } else {
    continue
  }
  if {[string match FILLER_* $name]} {
    incr fill_changes
  } else {
    dict lappend changes $kind "$name [lindex [dict get $after $name] 0]"
  }
}
foreach name [dict keys $before] {
  if {[dict exists $after $name]} continue
  if {[string match FILLER_* $name]} {
    incr fill_changes
  } else {
    dict lappend changes removed "$name [lindex [dict get $before $name] 0]"
  }
}
set channel [open [report_file 9_eco.changes.txt] w]
dict for {kind names} $changes {
  puts $channel "$kind: [llength $names] cells"
  foreach name $names {
    puts $channel "  $name"
  }
}
puts $channel "fill cells added, removed or moved: $fill_changes"
close $channel
puts "ECO: [llength [dict get $changes added]] cells added, [llength [dict get $changes removed]] removed,\
  [llength [dict get $changes changed]] moved or resized"
if {[llength [dict get $changes removed]] || [llength [dict get $changes changed]]} {
  flow_fail "ECO: start cells were removed, moved or resized (see [report_file 9_eco.changes.txt])"
}

# CHECKS
require_legal_macros
require_supplies

# The database and DEF are written ahead of the extraction, which drops the
# router's patches.
save_stage 9_eco
write_verilog [block_build]/9_eco.v

# PARASITICS
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef [block_build]/9_eco.spef
read_spef [block_build]/9_eco.spef

# REPORTS
# Capture first, then the two released modes on the same layout.
foreach slice [slice_names] {
  puts [format "ECO: %s/%s capture hold slack %.3f ns after the change" $slice $scan_enable \
    [get_property [get_pins $slice/$scan_enable] slack_min]]
}
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -digits 3 > [report_file 9_eco.capture_hold_$corner.txt]
  report_checks -path_delay max -corner $corner -digits 3 > [report_file 9_eco.capture_setup_$corner.txt]
  report_checks -path_delay min_max -corner $corner -from [get_ports $scan_enable] -to [get_pins u_slice*/$scan_enable] \
    -group_path_count 8 -digits 3 > [report_file 9_eco.scan_enable_$corner.txt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 9_eco.electrical.txt]

# A second mode in this session only replaces the first, so functional timing is
# read here and shift timing is left to sign-off.
set_mode func
read_constraints $block_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max > [report_file 9_eco.func_wns.txt]
report_worst_slack -min > [report_file 9_eco.func_hold.txt]
