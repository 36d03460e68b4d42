source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/scan.tcl

# DESIGN
set block_top downhaul_rsw
set block_macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
set block_constraints {constraints/downhaul_rsw.func.sdc}
set block_netlist [block_build]/synth/downhaul_rsw.v
# The resets and the slices' reset pins are bounded by set_max_delay alone.
set asynchronous_inputs {rst_core_n rst_adc_n rst_ring_n
  u_slice0/rst_core_n u_slice1/rst_core_n u_slice2/rst_core_n u_slice3/rst_core_n}

# SLICE VIEWS
# The slice's abstract and timing views come from its own build. Without the
# Liberty views the slices are black boxes to the timer.
set slice_cell rsw_slice
set held_clock_pins {u_slice*/scan_clk}  ;# the functional constraints hold scan_clk low
set slice_views [expr {[info exists env(SLICE_VIEWS)] ? $env(SLICE_VIEWS) : "[file dirname [block_build]]/rsw_slice"}]
set slice_lef $slice_views/rsw_slice.lef
set slice_lib(slow) $slice_views/rsw_slice_slow.lib
set slice_lib(fast) $slice_views/rsw_slice_fast.lib

# FLOORPLAN
set die_margin 20.0              ;# between the die edge and the core
set middle_column 250.0          ;# arbiter, crossbar, bridge and clock roots
set slice_channel 40.0           ;# between stacked slices, at most 40 um
set bank_channel 70.0            ;# between the two banks of a band
set ring_bank RM_IHPSG13_2P_512x32_c2_bm_bist
set bands {l1 l2 l5 e6}          ;# north to south
set macro_halo_x 10.0
set macro_halo_y 4.0             ;# keeps most of the bank channel in rows
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set ring_node_height 250.0       ;# region of the register-ring node at the north end
set pool_pin_window 200.0        ;# pool link pins lie within this span beside their slice
set signal_layers Metal2-TopMetal1

# SCAN
set scan_enable scan_en
set scan_clock scan_clk
set scan_clock_buffer sg13g2_buf_16
set lockup_latch sg13g2_dllrq_1
set tie_high sg13g2_tiehi
set synchronizer_first_stage {*.stage1$*}

# POWER GRID
set rail_width 0.44
set column_strap_width 2.2       ;# TopMetal1, west and middle columns only
set column_strap_pitch 50.4
set column_strap_spacing 4.0     ;# between the VDD and VSS strap of a pair
set top_strap_width 5.0          ;# TopMetal2, whole die
set top_strap_pitch 50.4
set top_strap_offset 16.0
set bank_strap_width 2.0         ;# Metal5, across the banks' Metal4 supply pins
set bank_strap_pitch 16.0
set bank_strap_offset 4.0

# PLACEMENT
set place_density 0.55
set slice_buffer sg13g2_buf_8
set slice_fanout_limit 2         ;# slice outputs with this many loads or more get a buffer
set slice_buffer_offset 26.0     ;# west of the slice edge, clear of its halo and input diodes

# CLOCK TREE
set clock_cluster 8              ;# the kit's fanout limit binds the tree's leaves too
set clock_max_skew 0.4
set clock_gate sg13g2_slgcp_1
set clock_port_buffer sg13g2_buf_16
set clock_tolerance 0.04         ;# aim for slice and bank clock arrivals
set clock_delay_buffer sg13g2_buf_2
set clock_delay_steps 16         ;# most delay buffers on one branch or slice pin
set branch_buffer sg13g2_buf_16  ;# root of a bank clock branch, beside the clock mux
set band_buffer sg13g2_buf_8     ;# drives the clock pins of a band's two banks
set scan_branch_buffer sg13g2_buf_16  ;# root and pair buffers of the slices' scan_clk tree
set scan_pin_buffer sg13g2_buf_8      ;# beside each slice's scan_clk pin
set scan_feed_spacing 400.0           ;# um between repeaters from the scan_clk port buffer to that tree
set scan_clock_muxes {u_core_clock_mux.u_cell u_adc_clock_mux.u_cell u_ring_clock_mux.u_cell}  ;# scan_clk into the top's trees
# Offsets from the mean register arrival of the pin's clock
set clock_schedule {B_CLK clk_core -0.4 A_CLK clk_adc -0.5}
set clock_muxes {clk_core u_core_clock_mux.u_cell clk_adc u_adc_clock_mux.u_cell}
set hold_margin 0.1              ;# the SRAM data and address pins need it at the slow corner
set shift_constraints {constraints/downhaul_rsw.shift.sdc}
set shift_hold_margin 0.05

# ROUTING
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_offset 12.0          ;# diodes at slice inputs sit this far outside the slice
set antenna_reach 30.0           ;# and no farther from their pins than this after legalizing
set slice_clock_pins {clk_core scan_clk}
set antenna_margin 20            ;# percent below the kit's ratio that repair aims for
set slew_margin 20               ;# percent, for sign-off's maximum RC
set cap_margin 15
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

proc dbu {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# SLICE INPUT DIODES
# Each slice input gets a diode antenna_offset outside the slice, in the row of its
# pin. The pins stand closer than a row's height, so one row's diodes go side by
# side, outwards from the slice. Returns {slice pin x y} for each diode's lower
# left corner, and the strip of each row that the diodes fill as {x0 y0 x1 y1}.
proc slice_input_diodes {} {
  set block [ord::get_db_block]
  set width [[[ord::get_db] findMaster $::antenna_cell] getWidth]
  set first_row [lindex [$block getRows] 0]
  set row_height [[$first_row getSite] getHeight]
  set site_width [[$first_row getSite] getWidth]
  set core [$block getCoreArea]
  set diodes {}
  set strips [dict create]
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne $::slice_cell} continue
    set outline [$slice getBBox]
    foreach iterm [$slice getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin in $::slice_clock_pins} continue
      set box [$iterm getBBox]
      set y [expr {[$core yMin] + (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row_height * $row_height}]
      set west [expr {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMax]}]
      set key [$slice getName],$west,$y
      set column [expr {[dict exists $strips $key] ? [dict get $strips $key] : 0}]
      dict set strips $key [expr {$column + 1}]
      if {$west} {
        set edge [expr {[$outline xMin] - [dbu $::antenna_offset]}]
        set edge [expr {[$core xMin] + ($edge - [$core xMin]) / $site_width * $site_width}]
        set x [expr {$edge - ($column + 1) * $width}]
      } else {
        set edge [expr {[$outline xMax] + [dbu $::antenna_offset]}]
        set edge [expr {[$core xMin] + ($edge - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
        set x [expr {$edge + $column * $width}]
      }
      lappend diodes [list $slice $pin $x $y]
    }
  }
  set boxes {}
  foreach {key count} $strips {
    lassign [split $key ,] name west y
    set outline [[$block findInst $name] getBBox]
    if {$west} {
      set edge [expr {[$outline xMin] - [dbu $::antenna_offset]}]
      set edge [expr {[$core xMin] + ($edge - [$core xMin]) / $site_width * $site_width}]
      lappend boxes [list [expr {$edge - $count * $width}] $y $edge [expr {$y + $row_height}]]
    } else {
      set edge [expr {[$outline xMax] + [dbu $::antenna_offset]}]
      set edge [expr {[$core xMin] + ($edge - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
      lappend boxes [list $edge $y [expr {$edge + $count * $width}] [expr {$y + $row_height}]]
    }
  }
  return [list $diodes $boxes]
}

# The slice abstract goes in behind the kit, and its Liberty views on both
# corners when the slice build has them.
proc read_slice_views {} {
  if {![file exists $::slice_lef]} {
    flow_fail "no slice abstract at $::slice_lef"
  }
  read_lef $::slice_lef
  foreach corner {slow fast} {
    if {[file exists $::slice_lib($corner)]} {
      read_liberty -corner $corner $::slice_lib($corner)
    } else {
      puts "slice: no $corner timing view, the slices are black boxes to the timer"
    }
  }
}

proc open_top_stage {previous {tree 0}} {
  read_kit $::block_macros
  read_slice_views
  read_db [block_build]/$previous.odb
  set_kit_rc
  if {$tree} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
  }
  read_constraints $::block_constraints
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
}

# CLOCK ARRIVALS
# The slice's registers lie behind a clock pin by that clock's insertion delay in
# the slow timing view, read at the slew that reaches the pin.
proc slice_insertion {clock slew} {
  set channel [open $::slice_lib(slow)]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$clock\")" $text]
  set end [string first "pin(" $text [expr {$start + 4}]]
  set block [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  if {$start < 0 || ![regexp {timing_type\s*:\s*max_clock_tree_path\s*;.*?cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} \
      $block -> template values]} {
    flow_fail "the slice's timing view gives no insertion delay on $clock"
  }
  set values [split [string map {" " ""} $values] ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    flow_fail "no index for the slice's table $template"
  }
  set index [split [string map {" " ""} $index] ,]
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index $i+1]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc pin_arrival {name} {
  get_property [get_pins $name] arrival_max_rise
}

# Late rising arrivals of the top's own registers on one clock, standard cells only.
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_property $pin instance] liberty_cell]
    if {![string match sg13g2_* [get_name $cell]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Writes the arrivals behind the clock tree: the top's registers, each slice's
# registers (pin plus insertion) and the scheduled macro pins against their plan.
proc report_clock_schedule {file} {
  set channel [open $file w]
  set all {}
  foreach clock {clk_core clk_adc clk_ring} {
    set arrivals [register_arrivals $clock]
    set reference [mean $arrivals]
    dict set ::clock_reference $clock $reference
    puts $channel [format "%-10s top registers %5d  %.3f to %.3f ns, mean %.3f ns" $clock [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $reference]
    dict set all $clock $arrivals
  }
  set core [dict get $all clk_core]
  foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $::slice_cell} continue
      $inst getName }]] {
    set pin $inst/clk_core
    set slew [get_property [get_pins $pin] slew_max_rise]
    set arrival [pin_arrival $pin]
    set inside [slice_insertion clk_core $slew]
    lappend core [expr {$arrival + $inside}]
    puts $channel [format "clk_core   %-8s pin %.3f ns, slew %.3f ns, insertion %.3f ns, registers %.3f ns" \
      $inst $arrival $slew $inside [expr {$arrival + $inside}]]
  }
  puts $channel [format "clk_core   through the hierarchy %.3f to %.3f ns, skew %.3f ns" \
    [tcl::mathfunc::min {*}$core] [tcl::mathfunc::max {*}$core] \
    [expr {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core]}]]
  foreach {pin clock offset} $::clock_schedule {
    set planned [expr {[dict get $::clock_reference $clock] + $offset}]
    foreach name [lsort [lmap object [get_pins -quiet */$pin] { get_full_name $object }]] {
      set arrival [pin_arrival $name]
      puts $channel [format "%-10s %-26s planned %.3f ns, arrival %.3f ns, difference %+.3f ns" $clock $name \
        $planned $arrival [expr {$arrival - $planned}]]
    }
  }
  close $channel
}

# BANK CLOCK BRANCHES
# Each scheduled pin group hangs on a branch of its own from its clock's mux, with
# a buffer in each band's channel (named PIN_BAND) that drives both banks' pins.
proc ring_banks {} {
  set banks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::ring_bank} continue
    regexp {u_bank_([a-z0-9]+)_([01])} [$inst getName] -> band index
    dict set banks $band $index $inst
  }
  return $banks
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc branch_errors {pin clock offset} {
  set banks [ring_banks]
  set target [expr {[mean [register_arrivals $clock]] + $offset}]
  set errors {}
  foreach band $::bands {
    set arrivals [lmap index {0 1} { pin_arrival [iterm_name [[dict get $banks $band $index] findITerm $pin]] }]
    dict set errors $band [expr {[mean $arrivals] - $target}]
  }
  return $errors
}

# The tree builder may copy a clock mux to split its load. Copies take the same
# inputs as the mux.
proc clock_mux_copies {mux} {
  set copies [list $mux]
  set input [[$mux findITerm A0] getNet]
  foreach iterm [$input getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $mux && [[$iterm getMTerm] getName] eq "A0" &&
        [[$inst getMaster] getName] eq [[$mux getMaster] getName] &&
        [[$inst findITerm A1] getNet] eq [[$mux findITerm A1] getNet]} {
      lappend copies $inst
    }
  }
  return $copies
}

# Early bands get buffers in front of their channel buffer. With tree_delay, a
# late branch delays the clock's register tree at its root instead. Parasitics are
# estimated again after each step, or with "none" left as they are, so that the
# short new nets count as ideal.
proc tune_bank_branches {stage parasitics tree_delay} {
  set block [ord::get_db_block]
  foreach {pin clock offset} $::clock_schedule {
    set mux [$block findInst [dict get $::clock_muxes $clock]]
    for {set step 1} {$step <= $::clock_delay_steps} {incr step} {
      set errors [branch_errors $pin $clock $offset]
      set name ${stage}_${pin}_delay_$step
      if {$tree_delay && [tcl::mathfunc::max {*}[dict values $errors]] > $::clock_tolerance} {
        foreach root [clock_mux_copies $mux] {
          set tree_loads [lmap iterm [[[$root findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "${pin}_branch"} continue
            get_pins [iterm_name $iterm]
          }]
          if {![llength $tree_loads]} continue
          insert_buffer -load_pins $tree_loads -buffer_cell $::clock_delay_buffer \
            -buffer_name ${name}_[$root getName] -net_name ${name}_[$root getName]
        }
      } else {
        set settled 1
        dict for {band error} $errors {
          if {$error >= -$::clock_tolerance} continue
          set settled 0
          set buffer [$block findInst ${pin}_$band]
          insert_buffer -load_pins [get_pins [iterm_name [$buffer findITerm A]]] -buffer_cell $::clock_delay_buffer \
            -buffer_name ${name}_$band -net_name ${name}_$band
        }
        if {$settled} break
      }
      if {$parasitics ne "none"} {
        estimate_parasitics -$parasitics
      }
    }
    dict for {band error} [branch_errors $pin $clock $offset] {
      puts [format "clock: %s of band %s %+.3f ns from plan" $pin $band $error]
    }
  }
}

# SLICE SCAN CLOCK
proc slice_names {} {
  lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_cell} continue
    $inst getName
  }]
}

# In shift mode a slice's registers lie behind its scan_clk pin by the scan_clk
# insertion of its timing view. Each lag is the time by which a slice's registers
# come before the mean of the top's own.
proc scan_lags {} {
  set target [mean [register_arrivals $::scan_clock]]
  set lags [dict create]
  foreach slice [slice_names] {
    set pin $slice/$::scan_clock
    set arrival [expr {[pin_arrival $pin] + [slice_insertion $::scan_clock [get_property [get_pins $pin] slew_max_rise]]}]
    dict set lags $slice [expr {$target - $arrival}]
  }
  return $lags
}

# The top's registers take scan_clk through its clock muxes. Each mux, with the
# copies that share its inputs, is one entry.
proc scan_clock_entries {} {
  lmap name $::scan_clock_muxes {
    lmap mux [clock_mux_copies [[ord::get_db_block] findInst $name]] {
      get_pins [$mux getName]/A1
    }
  }
}

# Where every slice comes early, buffers go in front of the tree's root, and where
# every slice comes late, one goes beside each of the top's clock muxes, so that
# the top's own clocks keep their relation. A slice that is still early then gets
# buffers in front of its pin driver. With "none" the parasitics are left as they
# are, so that the short new nets count as ideal.
proc tune_scan_clock {stage parasitics} {
  set lags [scan_lags]
  dict for {slice lag} $lags {
    puts [format "clock: %s scan_clk registers %+.3f ns from the top's before tuning" $slice [expr {-$lag}]]
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set step 0
  if {[tcl::mathfunc::min {*}[dict values $lags]] > $::clock_tolerance} {
    while {[tcl::mathfunc::min {*}[dict values [scan_lags]]] > $::clock_tolerance && [incr step] <= $::clock_delay_steps} {
      set name ${stage}_scan_clk_delay_$step
      insert_buffer -load_pins [get_pins scan_clk_slices/A] -buffer_cell $::clock_delay_buffer \
        -buffer_name $name -net_name $name
      if {$parasitics ne "none"} {
        estimate_parasitics -$parasitics
      }
    }
  } elseif {[tcl::mathfunc::max {*}[dict values $lags]] < -$::clock_tolerance} {
    while {[tcl::mathfunc::max {*}[dict values [scan_lags]]] < -$::clock_tolerance && [incr step] <= $::clock_delay_steps} {
      foreach pins [scan_clock_entries] {
        set mux [get_property [lindex $pins 0] instance]
        lassign [[[ord::get_db_block] findInst [get_full_name $mux]] getLocation] x y
        set name ${stage}_scan_clk_top_delay_${step}_[string map {. _} [get_full_name $mux]]
        insert_buffer -load_pins $pins -buffer_cell $::clock_delay_buffer -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name $name -net_name $name
      }
      if {$parasitics ne "none"} {
        estimate_parasitics -$parasitics
      }
    }
  }
  for {set step 1} {$step <= $::clock_delay_steps} {incr step} {
    set settled 1
    dict for {slice lag} [scan_lags] {
      if {$lag <= $::clock_tolerance} continue
      set settled 0
      set name ${stage}_scan_clk_delay_${slice}_$step
      insert_buffer -load_pins [get_pins ${slice}_$::scan_clock/A] -buffer_cell $::clock_delay_buffer \
        -buffer_name $name -net_name $name
    }
    if {$settled} break
    if {$parasitics ne "none"} {
      estimate_parasitics -$parasitics
    }
  }
  dict for {slice lag} [scan_lags] {
    puts [format "clock: %s scan_clk registers %+.3f ns from the top's" $slice [expr {-$lag}]]
  }
}

proc report_scan_schedule {file} {
  set channel [open $file w]
  set arrivals [register_arrivals $::scan_clock]
  puts $channel [format "%-10s top registers %5d  %.3f to %.3f ns, mean %.3f ns" $::scan_clock [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
  foreach slice [slice_names] {
    set pin $slice/$::scan_clock
    set slew [get_property [get_pins $pin] slew_max_rise]
    set arrival [pin_arrival $pin]
    set inside [slice_insertion $::scan_clock $slew]
    puts $channel [format "%-10s %-8s pin %.3f ns, slew %.3f ns, insertion %.3f ns, registers %.3f ns" $::scan_clock \
      $slice $arrival $slew $inside [expr {$arrival + $inside}]]
  }
  close $channel
}
