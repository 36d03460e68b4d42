source [file dirname [info script]]/setup.tcl

# START
# The routed top of release 1.0, read where make built it, with its own extraction.
set start $env(ECO_START)
read_kit $block_macros
read_slice_views
read_db $start.odb
set_kit_rc
set ::clock_tree_built 1
read_constraints $block_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $start.spef
}
set block [ord::get_db_block]
set before [cell_snapshot]

set held_status {}
set held_nets [$block getNets]
foreach inst [$block getInsts] {
  dict set held_status [$inst getName] [$inst getPlacementStatus]
}

# REGISTERS
# Synthesis keeps every register under its RTL name, followed by a suffix of its own.
# The database escapes the brackets of bus bits.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} {
    dict set registers [string map {\\ {}} $register] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    flow_fail "ECO: no register $name in the start database"
  }
  dict get $::registers $name
}

proc iterm_location {iterm} {
  instance_centre [$iterm getInst]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A register output reaches its loads through buffers. Returns every net that
# carries the value unchanged, as {net driver_location}.
proc value_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend found [list $net [iterm_location $iterm]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# TAPS
# A register output is taken from the copy whose driver lies nearest the new logic,
# through a buffer of the ECO beside that driver, so that the start net gains only a
# short stub and the long wire is the ECO's own, free to be repaired.
set tap_buffer sg13g2_buf_2
set eco_setup_margin 1.2
set tap_master [[ord::get_db] findMaster $tap_buffer]
set tap_count 0
proc tap {register_name target} {
  set inst [register $register_name]
  set best {}
  foreach candidate [value_nets [[$inst findITerm Q] getNet]] {
    lassign $candidate net location
    set gap [distance $location $target]
    if {![llength $best] || $gap < [lindex $best 2]} {
      set best [list $net $location $gap]
    }
  }
  lassign $best net location
  set name eco1_tap_[incr ::tap_count]
  set buffer [odb::dbInst_create $::block $::tap_master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm X] connect $output
  return $output
}

# READ LOGIC
# The gates of the synthesized read logic, as {master name {pin net ...}}.
proc read_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  set cells {}
  foreach {-> master name body} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
      lappend pins $pin [string trim $net]
    }
    lappend cells [list $master $name $pins]
  }
  if {![llength $cells]} {
    flow_fail "ECO: no cells in $file"
  }
  return $cells
}
set read_cells [read_netlist $env(ECO_READ)]

# Ports of the read logic, by the start design's registers and pins
set bands {l1 l2 l5 e6}
set rdata_bits {0 1 2 3 4 5 6 7 8 9 10 16 17}
set rdata_flops [lmap bit $rdata_bits { register u_top_regs.cfg_rdata\[$bit\] }]
set x 0
set y 0
foreach flop $rdata_flops {
  lassign [instance_centre $flop] fx fy
  set x [expr {$x + $fx}]
  set y [expr {$y + $fy}]
}
set target [list [expr {$x / [llength $rdata_flops]}] [expr {$y / [llength $rdata_flops]}]]

set port_nets {}
dict set port_nets cfg_valid [tap u_bridge.cfg_valid\[0\] $target]
dict set port_nets cfg_write [tap u_bridge.cfg_write $target]
for {set bit 0} {$bit < 12} {incr bit} {
  dict set port_nets cfg_address\[$bit\] [tap u_bridge.cfg_address\[$bit\] $target]
}
foreach band $bands index {0 1 2 3} {
  for {set bit 0} {$bit < 11} {incr bit} {
    dict set port_nets write_pointer\[[expr {11 * $index + $bit}]\] \
      [tap u_wptr_sync_$band.write_pointer\[$bit\] $target]
  }
  dict set port_nets band_live\[$index\] [tap u_wptr_sync_$band.live $target]
  dict set port_nets band_filled\[$index\] [tap u_wptr_sync_$band.filled $target]
}

# The released D input of each cfg_rdata flop becomes the read logic's input, and
# the logic's output drives the flop.
set new_d {}
foreach bit $rdata_bits flop $rdata_flops {
  set port [expr {$bit < 11 ? "pointer_\$_\[$bit\]" : ($bit == 16 ? "live_\$_" : "filled_\$_")}]
  set d [$flop findITerm D]
  dict set port_nets [string map {$_ before} $port] [$d getNet]
  set net [odb::dbNet_create $block eco1_rdata_d_$bit]
  dict set port_nets [string map {$_ after} $port] $net
  dict set new_d $bit [list $d $net]
}

# Gates and their inner nets
set added_cells {}
foreach cell $read_cells {
  lassign $cell master_name name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco1_read[string trim $name _]]
  lappend added_cells $inst
  foreach {pin net_name} $pins {
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } elseif {[regexp {^_\d+_$} $net_name]} {
      set net [$block findNet eco1_read$net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco1_read$net_name]
      }
    } else {
      flow_fail "ECO: $name pin $pin reads $net_name, which is no port of the read logic"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "ECO: $master_name has no pin $pin"
    }
    $iterm connect $net
  }
}
dict for {bit entry} $new_d {
  lassign $entry d net
  $d disconnect
  $d connect $net
}
puts "ECO: [llength $added_cells] read-logic cells, $tap_count taps"

# Once connected, every start cell and net is held, so that placement, repair and
# legalization can touch only what the ECO adds. Their placement status is given
# back after legalization.
foreach inst [$block getInsts] {
  if {[dict exists $held_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# PLACEMENT
# Each new cell starts at the mean of the pins it connects, a few rounds over, and
# is then legalized in free sites with every start cell locked. The pins of the
# released D nets and the new ones weigh ten times, so that the gates that merge
# the new fields into a bit sit beside its flop, and the long wires are the taps'.
set merge_nets {}
dict for {port net} $port_nets {
  if {[regexp {_(before|after)} $port]} {
    dict set merge_nets [$net getName] 10
  }
}
remove_fillers
foreach inst $added_cells {
  $inst setLocation {*}$target
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added_cells {
    set x 0
    set y 0
    set weights 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set weight [expr {[dict exists $merge_nets [$net getName]] ? 10 : 1}]
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [iterm_location $other] px py
          set x [expr {$x + $weight * $px}]
          set y [expr {$y + $weight * $py}]
          incr weights $weight
        }
      }
    }
    if {$weights} {
      $inst setLocation [expr {$x / $weights}] [expr {$y / $weights}]
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $held_status [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
estimate_parasitics -placement

# REPAIR
# Only the ECO's own nets and cells are free, so repair buffers and sizes them alone.
# Setup repair works on failing paths alone and aims above the release's slack, since
# the estimates here read the read paths 0.4 ns better than sign-off does. Without
# that it sized the new gates down for area.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held_status $name]} {
    $inst setPlacementStatus [dict get $held_status $name]
  }
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ROUTING
# Wires of every net that reaches a new cell, or a D pin moved onto the read logic,
# are laid again; every other wire stays.
global_route -start_incremental
unroute_changed $before
foreach bit $rdata_bits flop $rdata_flops {
  foreach net [list [[$flop findITerm D] getNet] [$block findNet eco1_rdata_d_$bit]] {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc [report_file 8_eco.drc.rpt]
# Antennas are checked on the routed wires, not repaired ahead: the repair's jumpers
# on global routes made the router lay 90 more start nets again, and the routed
# wires broke no rule.
set antenna_violations [check_antennas -report_file [report_file 8_eco.antenna.rpt]]
puts "ECO: check_antennas gave $antenna_violations"
if {$antenna_violations ne "0"} {
  flow_fail "ECO: antenna violations on the routed wires (see [report_file 8_eco.antenna.rpt])"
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
set channel [open [report_file 8_eco.changes.txt] w]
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
  flow_fail "ECO: start cells were removed, moved or resized (see [report_file 8_eco.changes.txt])"
}

# CHECKS
require_legal_macros
require_supplies
require_constrained 8_eco $asynchronous_inputs

# The database and DEF are written ahead of the extraction, which drops the
# router's patches.
save_stage 8_eco
write_verilog [block_build]/8_eco.v

# PARASITICS
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef [block_build]/8_eco.spef
read_spef [block_build]/8_eco.spef

# REPORTS
report_timing_summary 8_eco
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -digits 3 > [report_file 8_eco.hold_$corner.txt]
  report_checks -path_delay max -corner $corner -digits 3 > [report_file 8_eco.setup_$corner.txt]
  report_checks -path_delay max -corner $corner -through [get_pins eco1_*/*] -group_path_count 5 -digits 3 \
    > [report_file 8_eco.read_setup_$corner.txt]
  report_checks -path_delay min -corner $corner -through [get_pins eco1_*/*] -group_path_count 5 -digits 3 \
    > [report_file 8_eco.read_hold_$corner.txt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 8_eco.electrical.txt]

set_mode shift
read_constraints $shift_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max > [report_file 8_eco.shift_wns.txt]
report_worst_slack -min > [report_file 8_eco.shift_hold.txt]
