source [file dirname [info script]]/setup.tcl
open_stage 4_place
keep_spares

# BANK CLOCK PINS
# The banks' clock pins leave the clock net while the tree is built, so that the
# tree balances the registers alone.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $coefficient_bank} {
    set clock_pin [$inst findITerm $bank_clock_pin]
    set root [$clock_pin getNet]
    $clock_pin disconnect
    lappend banks $inst
  }
}

# CLOCK GATES
# The placer leaves the window slots' clock gates far from their registers, and the
# tree then puts them near its root, 0.7 ns ahead of the registers, where the
# enables lose that time. Each gate moves to the centre of its registers, and an
# enable that drives more than one gate gets a buffer beside each.
set gates 0
set enable_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  incr gates
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate} continue
  set enable [$inst findITerm $clock_gate_enable]
  set shared 0
  foreach iterm [[$enable getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate} {
      incr shared
    }
  }
  if {$shared < 2} continue
  set name [string map {. _ [ _ ] _} [$inst getName]]_enable
  insert_buffer -load_pins [get_pins [$inst getName]/$clock_gate_enable] -buffer_cell $enable_buffer \
    -buffer_name $name -net_name $name
  incr enable_buffers
}
detailed_placement
puts "clock: $gates clock gates moved to their registers, $enable_buffers enable buffers"

# CLOCK TREE
set_routing_layers -signal $signal_layers
clock_tree_synthesis -sink_clustering_size $clock_cluster -max_skew $clock_max_skew

# PORT BUDGETS
# The port delays now count from the mean arrival at the registers, so the
# constraints are read again behind the tree before timing is repaired.
set ::clock_tree_built 1
read_constraints $block_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCHEDULED BANK CLOCKS
# Each bank clock pin is driven by a buffer beside it, fed from the tree net whose
# arrival puts the pin nearest its planned offset from the mean register arrival.
# A few of the nearest candidates are tried, since the wire to the buffer counts.
proc late_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$sum / $count}
}

proc tree_nets {root} {
  set nets {}
  set open [list $root]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} continue
      if {![get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend open $output
      }
    }
  }
  return $nets
}

# A net at the fanout limit takes no further load.
proc driver_arrival {net fanout_limit} {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads >= $fanout_limit} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list [late_arrival [$iterm getName]] [$iterm getAvgXY]]
    }
  }
  return {}
}

set mean [mean_register_arrival]
set target [expr {$mean + $bank_clock_offset}]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $bank_clock_buffer]
set candidates {}
foreach net [tree_nets $root] {
  set found [driver_arrival $net $clock_cluster]
  if {[llength $found]} {
    lappend candidates [list $net {*}$found]
  }
}

set report [open [report_file 5_clock.bank_clocks.txt] w]
puts $report [format "mean register arrival %.3f ns, bank clock target %.3f ns" $mean $target]
foreach inst $banks {
  set clock_pin [$inst findITerm $bank_clock_pin]
  set pin_name [$inst getName]/$bank_clock_pin
  lassign [$clock_pin getAvgXY] -> pin_x pin_y
  set direction [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
  set buffer_y [expr {$pin_y + $direction * round(($bank_halo + 2.0) * $units)}]

  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net arrival location
    lassign $location -> x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $buffer_y)) / double($units)}]
    if {$distance > $bank_clock_reach} continue
    lappend ranked [list [expr {abs($arrival + $bank_clock_buffer_delay - $target)}] $net]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$bank_clock_trials - 1}]]
  if {![llength $ranked]} {
    flow_fail "no tree net within $bank_clock_reach um of $pin_name"
  }

  set buffer [odb::dbInst_create $block $buffer_master [$inst getName]_clock_buffer]
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block [$inst getName]_clock]
  $pin_net setSigType CLOCK
  [$buffer findITerm X] connect $pin_net
  $clock_pin connect $pin_net
  set best {}
  foreach entry $ranked {
    set net [lindex $entry 1]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set error [expr {[late_arrival $pin_name] - $target}]
    puts $report [format "%s from %s: %.3f ns, %+.3f ns from target" $pin_name [$net getName] [late_arrival $pin_name] $error]
    if {![llength $best] || abs($error) < abs([lindex $best 0])} {
      set best [list $error $net]
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $best 1]
  set_dont_touch [get_cells [$buffer getName]]
  puts $report [format "%s chosen: %s, %+.3f ns from target" $pin_name [[lindex $best 1] getName] [lindex $best 0]]
}
estimate_parasitics -placement
close $report

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

# CHECKS
require_legal_macros
require_supplies
require_constrained 5_clock [concat $asynchronous_inputs [spare_clock_pins]]

# REPORTS
estimate_parasitics -placement
set report [open [report_file 5_clock.bank_clocks.txt] a]
set mean [mean_register_arrival]
foreach inst $banks {
  set pin_name [$inst getName]/$bank_clock_pin
  puts $report [format "%s placed: %.3f ns, offset %+.3f ns from the mean %.3f ns" $pin_name \
    [late_arrival $pin_name] [expr {[late_arrival $pin_name] - $mean}] $mean]
}
close $report
report_clock_skew > [report_file 5_clock.skew.txt]
report_timing_summary 5_clock
report_ties [report_file 5_clock.ties.txt] $tie_fanout $tie_reach

save_stage 5_clock
