source [file dirname [info script]]/setup.tcl
open_top_stage 4_place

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
  set arrival [expr {[pin_arrival $pin] + [slice_insertion [get_property [get_pins $pin] slew_max_rise]]}]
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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

# CHECKS
require_legal_macros
require_supplies
require_constrained 5_clock $asynchronous_inputs

# REPORTS
estimate_parasitics -placement
report_clock_skew > [report_file 5_clock.skew.txt]
report_clock_schedule [report_file 5_clock.schedule.txt]
report_timing_summary 5_clock

save_stage 5_clock
