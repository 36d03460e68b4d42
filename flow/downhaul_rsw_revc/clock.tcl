source [file dirname [info script]]/setup.tcl
open_top_stage 4_place
keep_spares
# Placement kept the scan_clk port buffer's net whole for the tree built below.
unset_dont_touch [get_nets -of_objects [get_pins scan_clk_port_buffer*/X]]

set block [ord::get_db_block]

# BANK CLOCK PINS
# The ring banks' clock pins are taken off their nets before the tree is built.
set banks [ring_banks]
foreach {pin clock offset} $clock_schedule {
  foreach band $bands {
    foreach index {0 1} {
      set iterm [[dict get $banks $band $index] findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        flow_fail "[iterm_name $iterm] has no clock"
      }
      $iterm disconnect
    }
  }
}

# CLOCK GATES
# The placer leaves some clock gates hundreds of microns from their registers, and
# the tree behind such a gate came out 0.8 ns deeper than the rest. Each gate is
# moved to the centre of the registers it drives before the tree is built.
set gates 0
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
  $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  incr gates
}
detailed_placement
puts "clock: $gates clock gates moved to their registers"

# CLOCK TREE
# One tree for each functional clock. The clk_core tree reaches the top's
# registers behind its mux, and the four slices' clock pins straight from the port.
set_routing_layers -signal $signal_layers
clock_tree_synthesis -sink_clustering_size $clock_cluster -max_skew $clock_max_skew

# CLOCK PORTS
# The tree builder may copy a clock mux next to its port, and the port then drives
# the copies with no buffer of its own. Such a port gets one here.
foreach port {clk_core clk_adc clk_ring} {
  set net [[$block findBTerm $port] getNet]
  if {[llength [$net getITerms]] < 2} continue
  set box [[$block findBTerm $port] getBBox]
  insert_buffer -net [$net getName] -buffer_cell $clock_port_buffer \
    -location [list [expr {double([$box xMin]) / [[ord::get_db_tech] getDbUnitsPerMicron]}] \
      [expr {double([$box yMin]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# The port delays now count from the mean arrival at the registers, so the
# constraints are read again behind the tree.
set ::clock_tree_built 1
read_constraints $block_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_schedule [report_file 5_clock.tree.txt]

# BANK CLOCK BRANCHES
# The tree builder ignores latencies set on pins, so the banks' clock pins were
# kept off the tree. Each clock gets a branch of its own from its mux: a root
# buffer beside the mux and a buffer in each band's channel that drives the
# pins of both banks.
proc clock_buffer {master name location input} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create [ord::get_db_block] ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

foreach {pin clock offset} $clock_schedule {
  set mux [[$block findInst [dict get $clock_muxes $clock]] getBBox]
  set root [clock_buffer $branch_buffer ${pin}_branch [list [$mux xMin] [$mux yMax]] \
    [[[$block findInst [dict get $clock_muxes $clock]] findITerm X] getNet]]
  foreach band $bands {
    set pins [lmap index {0 1} { [dict get $banks $band $index] findITerm $pin }]
    set box [[lindex $pins 0] getBBox]
    set lower [[lindex $pins 1] getBBox]
    set location [list [$box xMin] [expr {([$box yMin] + [$lower yMax]) / 2}]]
    set buffer [clock_buffer $band_buffer ${pin}_$band $location [[$root findITerm X] getNet]]
    foreach iterm $pins {
      $iterm connect [[$buffer findITerm X] getNet]
    }
  }
}
estimate_parasitics -placement

# BRANCH TIMING
# A band whose pins come early gets buffers in front of its channel buffer. Where
# a branch cannot come early enough, the clock's register tree is delayed at its
# root instead, and the slices follow below.
tune_bank_branches placed placement 1

# SLICE CLOCK PINS
# Each slice's registers, its pin arrival plus its own insertion, are brought to the
# mean of the top's clk_core registers by buffers in front of the slice's clock pin.
set slices [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_cell} continue
  $inst getName
}]]
proc slice_lag {slice} {
  set pin $slice/clk_core
  set arrival [expr {[pin_arrival $pin] + [slice_insertion clk_core [get_property [get_pins $pin] slew_max_rise]]}]
  expr {[mean [register_arrivals clk_core]] - $arrival}
}
set lags [lmap slice $slices { slice_lag $slice }]
if {[mean $lags] < -$clock_tolerance} {
  flow_fail [format "the slices' registers lie %.3f ns behind the top's" [expr {-[mean $lags]}]]
}
foreach slice $slices {
  set steps 0
  while {[slice_lag $slice] > $clock_tolerance && $steps < $clock_delay_steps} {
    incr steps
    set name [string map {[ _ ] _} ${slice}_clock_delay_$steps]
    insert_buffer -load_pins [get_pins $slice/clk_core] -buffer_cell $clock_delay_buffer \
      -buffer_name $name -net_name $name
    estimate_parasitics -placement
  }
  puts [format "clock: %s behind %d buffers, %+.3f ns from the top's registers" $slice $steps [expr {-[slice_lag $slice]}]]
}

detailed_placement

# REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_hold $hold_margin
detailed_placement
global_connect
check_placement -verbose

# CHECKS
require_legal_macros
require_supplies
require_constrained 5_clock [concat $asynchronous_inputs [spare_clock_pins]]

# REPORTS
estimate_parasitics -placement
report_clock_skew > [report_file 5_clock.skew.txt]
report_clock_schedule [report_file 5_clock.schedule.txt]
report_timing_summary 5_clock
report_ties [report_file 5_clock.ties.txt] $tie_fanout $tie_reach $tie_count_limit

# SLICE SCAN CLOCK
# scan_clk is held low in the functional constraints, so the tree builder left it on
# the port buffer's long net, and in shift mode u_slice3's registers ran 0.5 ns
# ahead of u_slice0's. The four slice pins get a balanced tree of their own, fed
# from the port buffer through repeaters: a root midway between the pins, a buffer
# midway within each pair and a driver beside each pin. It goes in behind the
# repair, which rebuilds buffers on nets that are constant in functional mode. It is
# balanced against the top's registers in the route stage, on the routed wires.
set scan_pins [lmap slice [slice_names] { [$block findInst $slice] findITerm $scan_clock }]
set trunk [[lindex $scan_pins 0] getNet]
foreach pin $scan_pins {
  if {[$pin getNet] ne $trunk} {
    flow_fail "the slices' $scan_clock pins lie on different nets"
  }
}
set scan_x [expr {[[[[lindex $scan_pins 0] getInst] getBBox] xMin] - [dbu $slice_buffer_offset]}]
proc pin_y {iterm} {
  set box [$iterm getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}
set root_y [expr {round([mean [lmap pin $scan_pins { pin_y $pin }]])}]
set source [lindex [lmap iterm [$trunk getITerms] {
  if {![$iterm isOutputSignal]} continue
  $iterm getInst
}] 0]
lassign [$source getLocation] source_x source_y
set repeaters [expr {int(ceil((abs($scan_x - $source_x) + abs($root_y - $source_y)) / double([dbu $scan_feed_spacing]))) - 1}]
set feed $trunk
for {set index 1} {$index <= $repeaters} {incr index} {
  set fraction [expr {double($index) / ($repeaters + 1)}]
  set repeater [clock_buffer $scan_branch_buffer scan_clk_feed_$index \
    [list [expr {round($source_x + $fraction * ($scan_x - $source_x))}] [expr {round($source_y + $fraction * ($root_y - $source_y))}]] $feed]
  set feed [[$repeater findITerm X] getNet]
}
set root [clock_buffer $scan_branch_buffer scan_clk_slices [list $scan_x $root_y] $feed]
foreach pair {{0 1} {2 3}} {
  set pins [lmap index $pair { lindex $scan_pins $index }]
  set branch [clock_buffer $scan_branch_buffer scan_clk_slices_[join $pair _] \
    [list $scan_x [expr {round([mean [lmap pin $pins { pin_y $pin }]])}]] [[$root findITerm X] getNet]]
  foreach pin $pins {
    set name [[$pin getInst] getName]_$scan_clock
    $pin disconnect
    set driver [clock_buffer $scan_pin_buffer $name [list $scan_x [pin_y $pin]] [[$branch findITerm X] getNet]]
    $pin connect [[$driver findITerm X] getNet]
  }
}

# TOP SCAN CLOCK FEEDS
# The port buffer's net also reaches the scan inputs of the clock muxes, up to
# 3.3 mm away. Left as one long wire, its delay read 0.64 ns here and 0.93 ns at
# sign-off's fast corner, and shift-mode hold from the slices into the request
# queues came out 0.25 ns thinner at sign-off than the repair saw. Each of those
# loads gets a chain of repeaters of its own from the port buffer.
set feeds 0
foreach load [$trunk getITerms] {
  if {[$load isOutputSignal] || [[$load getInst] getName] eq "scan_clk_feed_1"} continue
  lassign [[$load getInst] getLocation] load_x load_y
  set count [expr {int(ceil((abs($load_x - $source_x) + abs($load_y - $source_y)) / double([dbu $scan_feed_spacing]))) - 1}]
  if {$count < 1} continue
  set feed $trunk
  set name [string map {. _ [ _ ] _} [[$load getInst] getName]]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set repeater [clock_buffer $scan_branch_buffer scan_clk_feed_${name}_$index \
      [list [expr {round($source_x + $fraction * ($load_x - $source_x))}] [expr {round($source_y + $fraction * ($load_y - $source_y))}]] $feed]
    set feed [[$repeater findITerm X] getNet]
    incr feeds
  }
  $load disconnect
  $load connect $feed
}
puts "clock: $feeds repeaters from the scan_clk port buffer to the clock muxes"
detailed_placement
global_connect
check_placement -verbose

# SHIFT MODE
# The shift constraints replace the functional ones for this report.
set_mode shift
read_constraints $shift_constraints
set_propagated_clock [all_clocks]
report_scan_schedule [report_file 5_clock.scan_schedule.txt]

save_stage 5_clock
