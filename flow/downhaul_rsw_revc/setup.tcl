# Revision C of the top: revision B's settings with the constraints of the 7.5 ns
# grade, in release 2.1's outline and pins. The slice views are given by
# SLICE_VIEWS. The plan, section Revision C, derives what changes.
source [file dirname [info script]]/../downhaul_rsw_revb/setup.tcl
source [file dirname [info script]]/../revc/spares.tcl

# DESIGN
set block_constraints {constraints/downhaul_rsw_revc.func.sdc}
set shift_constraints {constraints/downhaul_rsw.shift.sdc}

# FLOORPLAN
set released_pins [file dirname [block_build]]/downhaul_rsw_revb1/7_finish.def

# MODES
set mode_constraints {
  func    constraints/downhaul_rsw_revc.func.sdc
  shift   constraints/downhaul_rsw.shift.sdc
  capture constraints/downhaul_rsw.capture.sdc
}

# BANK PAIRS
# Each ring bank's B_CLK offset moves slack between its DOUT capture and its
# address and enable inputs, whose sum does not depend on it. At global route each
# bank's offset is set to balance the two: o = o_now + (S_dout - S_addr) / 2, with
# the address slack taken at sign-off's pessimism below.
# A band's two banks share a channel buffer, so the channel follows the earlier
# bank, by delay buffers taken out or put in before it, and the later bank gets
# delay buffers of its own at its pin. A channel with no delay left cannot come
# earlier, and its banks' offsets are then limited to its arrival.
set bank_clock_pin B_CLK
set bank_offsets [dict create]
# Sign-off read the routed grant paths into B_ADDR 0.26 to 0.36 ns slower than the
# flow's extraction (their 1.3 to 1.7 mm routes at 1.12 times the capacitance),
# and DOUT's short route into the channel's capture registers about as the flow
# did. The pair is balanced on the address slack less this much.
set address_pessimism 0.3
set bank_balance [dict create]

proc bank_slack {arguments} {
  set worst inf
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$arguments] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc bank_pair {bank} {
  set dout [bank_slack [list -from [get_cells $bank]]]
  set address [bank_slack [list -to [get_pins -quiet [lmap name {B_ADDR* B_MEN B_REN} { string cat $bank/ $name }]]]]
  list $dout $address
}

proc bank_offset_now {bank} {
  expr {[pin_arrival $bank/$::bank_clock_pin] - [mean [register_arrivals clk_core]]}
}

proc report_bank_pairs {file} {
  set channel [open $file w]
  puts $channel "bank,dout_ns,address_ns,sum_ns,offset_ns,balance_ns,planned_ns"
  foreach bank [lsort [lmap inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $::ring_bank} continue
      $inst getName }]] {
    lassign [bank_pair $bank] dout address
    set planned [expr {[dict exists $::bank_offsets $bank] ? [format %.3f [dict get $::bank_offsets $bank]] : ""}]
    set balance [expr {[dict exists $::bank_balance $bank] ? [format %.3f [dict get $::bank_balance $bank]] : ""}]
    puts $channel [format "%s,%.3f,%.3f,%.3f,%.3f,%s,%s" $bank $dout $address [expr {$dout + $address}] \
      [bank_offset_now $bank] $balance $planned]
  }
  close $channel
}

proc plan_bank_offsets {} {
  foreach bank [lmap inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $::ring_bank} continue
      $inst getName }] {
    lassign [bank_pair $bank] dout address
    set address [expr {$address - $::address_pessimism}]
    dict set ::bank_offsets $bank [expr {[bank_offset_now $bank] + ($dout - $address) / 2.0}]
    dict set ::bank_balance $bank [dict get $::bank_offsets $bank]
  }
}

proc bank_error {bank} {
  expr {[bank_offset_now $bank] - [dict get $::bank_offsets $bank]}
}

proc channel_delays {band} {
  lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match *_${::bank_clock_pin}_delay_* [$inst getName]] ||
        ![regexp "_${band}\\d*\$" [$inst getName]]} continue
    $inst getName
  }]
}

# A delay buffer goes in front of the pin only where it brings the bank nearer its
# offset. A buffer of 0.1 to 0.33 ns would otherwise turn a bank that is a little
# early into one that is late.
proc delay_clock_pin {pin name bank parasitics} {
  set before [expr {abs([bank_error $bank])}]
  insert_buffer -load_pins [get_pins $pin] -buffer_cell $::clock_delay_buffer -buffer_name $name -net_name $name
  if {$parasitics ne "none"} { estimate_parasitics -$parasitics }
  if {abs([bank_error $bank]) < $before} {
    return 1
  }
  set added [lindex [lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match ${name}* [$inst getName]]} continue
    $inst getName
  }]] 0]
  if {$added ne ""} {
    remove_buffers $added
    if {$parasitics ne "none"} { estimate_parasitics -$parasitics }
  }
  return 0
}

proc apply_bank_offsets {stage parasitics} {
  set banks [ring_banks]
  foreach band $::bands {
    set pair [lmap index {0 1} { [dict get $banks $band $index] getName }]
    set first [lindex [lsort -real -index 1 [lmap bank $pair { list $bank [dict get $::bank_offsets $bank] }]] 0 0]
    set channel [[ord::get_db_block] findInst ${::bank_clock_pin}_$band]

    # Channel buffer early enough for the earlier bank
    foreach delay [lreverse [channel_delays $band]] {
      if {[bank_error $first] <= $::clock_tolerance} break
      remove_buffers $delay
      if {$parasitics ne "none"} { estimate_parasitics -$parasitics }
    }
    if {[bank_error $first] > $::clock_tolerance} {
      foreach bank $pair {
        dict set ::bank_offsets $bank [expr {max([dict get $::bank_offsets $bank], [bank_offset_now $bank])}]
      }
      puts "clock: band $band's channel has no delay left, and its offsets are limited to its arrival"
    }
    for {set step 1} {$step <= $::clock_delay_steps && [bank_error $first] < -$::clock_tolerance} {incr step} {
      set name ${stage}_${::bank_clock_pin}_delay_${step}_$band
      if {![delay_clock_pin [iterm_name [$channel findITerm A]] $name $first $parasitics]} break
    }

    # Each bank's own delay at its pin
    foreach bank $pair {
      for {set step 1} {$step <= $::clock_delay_steps && [bank_error $bank] < -$::clock_tolerance} {incr step} {
        set name [string map {. _} ${stage}_${bank}_delay_$step]
        if {![delay_clock_pin $bank/$::bank_clock_pin $name $bank $parasitics]} break
      }
      puts [format "clock: %s/%s %+.3f ns from its offset %+.3f ns" $bank $::bank_clock_pin [bank_error $bank] \
        [dict get $::bank_offsets $bank]]
    }
  }
}

proc write_bank_offsets {file} {
  set channel [open $file w]
  puts $channel "bank,balance_ns,offset_ns"
  foreach bank [lsort [dict keys $::bank_offsets]] {
    puts $channel [format "%s,%.3f,%.3f" $bank [dict get $::bank_balance $bank] [dict get $::bank_offsets $bank]]
  }
  close $channel
}

proc read_bank_offsets {file} {
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] bank balance offset
    dict set ::bank_balance $bank $balance
    dict set ::bank_offsets $bank $offset
  }
  close $channel
}

# POOL LINK HOLD
# In the layout sessions, with both corners loaded, the hold repair put up to five
# buffers on each pool output net, stage after stage, and turned the port buffers
# into delay cells, where the saved stages read about +0.2 ns of hold at the fast
# corner without them, and they cost up to 0.5 ns of the outputs' setup at slow.
# The pool output nets and their buffers are held out of the hold repair. Their
# hold is judged by sign-off at each corner, and the ready inputs keep their repair
# at the port.
proc pool_output_chain {} {
  set nets {}
  set cells {}
  foreach port [get_ports {pool*_valid pool*_ctx* pool*_epoch pool*_i* pool*_q*}] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    while {$net ne "NULL"} {
      lappend nets [$net getName]
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL" && [llength [$master getMTerms]] <= 4} {
          lappend cells [[$iterm getInst] getName]
          set next [$input getNet]
        }
      }
      set net $next
    }
  }
  list [get_nets $nets] [get_cells $cells]
}

proc repair_hold {margin} {
  lassign [pool_output_chain] nets cells
  set_dont_touch $nets
  set_dont_touch $cells
  repair_timing -hold -hold_margin $margin
  unset_dont_touch $nets
  unset_dont_touch $cells
}

# ROUTED SETUP MARGIN
# Sign-off times slow setup at the extraction's maximum RC (1.12 times the nominal
# capacitance). A grant path into a bank's B_ADDR that the flow read at +0.16 ns
# came out at -0.10 ns there, a nand4_1 driving 110 fF with a 2 ns slew, and with
# a margin of 0.2 ns another read +0.23 ns in the flow and -0.03 ns at sign-off.
# The last setup repair on the routed design aims this far above zero.
set routed_setup_margin 0.35

# SLICE INPUT DIODES
# Sign-off's antenna check credits a driver's diffusion only from the layer where
# the route joins it, and three nets into u_slice0's fetch_word pins broke its
# cumulative rule (up to 438 against 200) where the flow's check, which credits the
# driver from the start, found none. Every slice input whose driver stands farther
# than diode_reach from the pin gets a diode beside the pin, outside the slice, in
# the pin's row. They go in at global route, so that the detailed route joins each
# to its pin below Metal4; a diode added to a routed net was joined over Metal5
# and left the rule broken on Metal4. The last routed repair adds one where a new
# driver has no diode on its net.
set diode_reach 100.0
set diode_offset 1.0

proc add_slice_input_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set first_row [lindex [$block getRows] 0]
  set row_height [[$first_row getSite] getHeight]
  set core [$block getCoreArea]
  set added 0
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne $::slice_cell} continue
    set outline [$slice getBBox]
    foreach iterm [$slice getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin in $::slice_clock_pins} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set guarded 0
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq $::antenna_cell} {
          set guarded 1
        }
      }
      if {$guarded} continue
      lassign [$iterm getAvgXY] -> pin_x pin_y
      set far 0
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        lassign [$other getAvgXY] -> x y
        set far [expr {abs($x - $pin_x) + abs($y - $pin_y) > [dbu $::diode_reach]}]
      }
      if {!$far} continue
      set west [expr {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x}]
      set width [$master getWidth]
      set x [expr {$west ? [$outline xMin] - [dbu $::diode_offset] - $width : [$outline xMax] + [dbu $::diode_offset]}]
      set y [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row_height * $row_height}]
      set name [string map {[ _ ] _} [$slice getName]_${pin}_diode]
      if {[$block findInst $name] ne "NULL"} {
        set name ${name}_[$net getName]
      }
      set diode [odb::dbInst_create $block $master $name]
      $diode setLocation [expr {round($x)}] [expr {round($y)}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr added
    }
  }
  puts "slice inputs: $added diodes for drivers farther than $::diode_reach um"
}

# REPAIR SLEW
# The last gate of a grant path (a nand4_1) drove its 1.3 mm route to a bank's
# B_ADDR with a 2 ns slew at sign-off, 1.6 ns of delay, and the repair left it as
# the flow read it under the kit's limit. The layout sessions that repair timing
# ask for this transition at most, so that such a gate gets a buffer.
set repair_max_slew 0.8

