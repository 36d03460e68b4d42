source [file dirname [info script]]/setup.tcl
open_top_stage 3_pdn

# ROUTING LAYERS
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SCAN CLOCK NET
# scan_clk is held low in the functional constraints, and timed placement would
# split its net among repeaters. The clock stage builds the slices' scan_clk tree
# from one net, so that net is kept whole until then.
set_dont_touch [get_nets -of_objects [get_ports $scan_clock]]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# CLOCK DOMAINS
# A flip-flop belongs to the functional clock port that its clock pin reaches
# back through buffers, clock gates and the functional input of a clock mux.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [$driver getMaster]
    foreach pin {A0 CLK A} {
      if {[$master findMTerm $pin] ne "NULL"} break
    }
    set net [[$driver findITerm $pin] getNet]
  }
  flow_fail "no clock port reaches [$inst getName]"
}

# LOCKUP LATCHES
# A latch that is open while the launching clock is low holds the last bit of
# one domain for half a cycle, so a later clock in the next domain cannot take
# the new value early.
proc lockup_latch {from to chain} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name "scan_lockup_$chain\_[$from getName]"
  set latch [odb::dbInst_create $block [$db findMaster $::lockup_latch] $name]
  set tie [odb::dbInst_create $block [$db findMaster $::tie_high] "${name}_tie"]
  set release [odb::dbNet_create $block "${name}_release"]
  [$tie findITerm L_HI] connect $release
  [$latch findITerm RESET_B] connect $release
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  [$latch findITerm D] connect [q_net $from]
  set box [$from getBBox]
  foreach inst [list $latch $tie] {
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
  }
  return [q_net $latch]
}

# TOP CHAINS
# Chains 0 and 1 hold the top's own flip-flops. Each starts and ends among the
# clk_core flip-flops and visits one other domain in between: clk_adc on chain 0
# and clk_ring on chain 1. Each domain is ordered by location.
set column [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 40}]
set domains [dict create clk_core {} clk_adc {} clk_ring {}]
foreach inst [scan_cells] {
  set port [clock_port $inst]
  if {![dict exists $domains $port]} {
    flow_fail "[$inst getName] runs on $port, which no chain serves"
  }
  dict lappend domains $port $inst
}
set core [serpentine [dict get $domains clk_core] $column 1]
set adc [serpentine [dict get $domains clk_adc] $column 1]
set ring [serpentine [dict get $domains clk_ring] $column 1]
set half [expr {([llength $core] + [llength $adc] + [llength $ring]) / 2}]
set core_first [expr {max(0, $half - [llength $adc])}]
set first_head [expr {$core_first / 2}]
set second_head [expr {$core_first + ([llength $core] - $core_first) / 2}]
set chains [list \
  [concat [lrange $core 0 $first_head-1] $adc [lrange $core $first_head $core_first-1]] \
  [concat [lrange $core $core_first $second_head-1] $ring [lrange $core $second_head end]]]

foreach order $chains chain {0 1} {
  if {[string match $synchronizer_first_stage [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  set net [port_net "scan_in\[$chain\]"]
  set previous ""
  set latches 0
  foreach inst $order {
    if {$previous ne "" && [clock_port $previous] ne [clock_port $inst]} {
      set net [lockup_latch $previous $inst $chain]
      incr latches
    }
    set scan_input [$inst findITerm SCD]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set net [q_net $inst]
    set previous $inst
  }
  drive_port "scan_out\[$chain\]" $net
  puts "scan: chain $chain holds [llength $order] cells and $latches lockup latches"
}

# SLICE CHAINS
# Chains 2 to 9 run two to a slice, u_sliceN on chains 2N+2 and 2N+3, straight
# through the slice's own scan pins.
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $slice_cell} continue
  $inst getName
}]] number {0 1 2 3} {
  set slice [[ord::get_db_block] findInst $inst]
  foreach pin {0 1} {
    set chain [expr {2 * $number + 2 + $pin}]
    set scan_input [$slice findITerm "scan_in\[$pin\]"]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect [port_net "scan_in\[$chain\]"]
    set scan_output [$slice findITerm "scan_out\[$pin\]"]
    set net [$scan_output getNet]
    if {$net ne "NULL" && $net eq [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]} {
      continue
    }
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "${inst}_scan_out_$pin"]
      $scan_output connect $net
    }
    drive_port "scan_out\[$chain\]" $net
  }
  puts "scan: chains [expr {2 * $number + 2}] and [expr {2 * $number + 3}] run through $inst"
}

# PORT BUFFERS
# scan_clk is held low by case analysis in the functional constraints, which
# buffer_ports skips, so its buffer is inserted by hand beside the port.
buffer_ports
set scan_clock_port [[ord::get_db_block] findBTerm $scan_clock]
set port_box [$scan_clock_port getBBox]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
unset_dont_touch [get_nets -of_objects [get_ports $scan_clock]]
set scan_clock_driver [insert_buffer -net [[$scan_clock_port getNet] getName] -buffer_cell $scan_clock_buffer \
  -location [list [expr {double([$port_box xMin]) / $units}] [expr {double([$port_box yMax]) / $units + 10.0}]] \
  -buffer_name scan_clk_port_buffer -net_name scan_clk_buffered]
set_dont_touch [get_nets -of_objects [get_pins [get_full_name $scan_clock_driver]/X]]

# SLICE OUTPUT BUFFERS
# A slice output that fans out gets a strong buffer beside its pin. The timing view
# drives the long route to the queues weakly (fetch_req_valid reached eight loads
# with a slew of 1.15 ns), and the repair below would leave the first stretch unbuffered.
set block [ord::get_db_block]
set slice_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_cell} continue
  set west [expr {double([[$inst getBBox] xMin]) / $units - $slice_buffer_offset}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads < $slice_fanout_limit} continue
    set pin_box [$iterm getBBox]
    set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $units}]
    set name [string map {[ _ ] _} "[$inst getName]_[[$iterm getMTerm] getName]"]
    insert_buffer -net [$net getName] -buffer_cell $slice_buffer -location [list $west $y] \
      -buffer_name ${name}_buffer -net_name ${name}_buffered
    incr slice_buffers
  }
}
puts "slice outputs: $slice_buffers buffered"

# REPAIR
# scan_en is held by case analysis in the functional constraints, so its buffer
# tree has to be asked for.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# TIE CELLS
# repair_design has given most tied pins a tie cell of their own. The table gives
# the tie cells that each reach would take at the fanout limit. The pins are then
# shared out again, and each tie is placed in a free site beside its pins.
tie_reach_table $tie_fanout $tie_reaches [report_file 4_place.tie_reach.txt]
share_ties $tie_fanout $tie_reach $tie_placement

# SPARE CELLS
# Groups stand on a lattice over the top's own legalized logic, with more groups
# where logic is still out of reach, and their cells go into free sites beside
# each anchor.
create_spare_groups [spare_anchors [expr {$spare_reach - $spare_spread}]] $tie_fanout
cover_spare_reach $spare_reach $tie_fanout
keep_spares
detailed_placement
global_connect
check_placement -verbose

# CHECKS
require_legal_macros
require_supplies
require_constrained 4_place [concat $asynchronous_inputs [spare_clock_pins]]

# REPORTS
estimate_parasitics -placement
report_timing_summary 4_place
report_ties [report_file 4_place.ties.txt] $tie_fanout $tie_reach $tie_count_limit
require_spare_reach $spare_reach [report_file 4_place.spares.txt]
report_checks -path_delay max -to [get_pins {*/B_ADDR* */B_MEN */B_REN}] -group_path_count 5 -digits 3 \
  > [report_file 4_place.bank_read.txt]
report_checks -path_delay max -from [get_ports pool*_ready] -group_path_count 5 -digits 3 \
  > [report_file 4_place.pool_ready.txt]
report_checks -path_delay max -to [get_ports {pool*_valid pool*_ctx* pool*_epoch pool*_i* pool*_q*}] \
  -group_path_count 5 -digits 3 > [report_file 4_place.pool_out.txt]

write_verilog [block_build]/4_place.v
save_stage 4_place
