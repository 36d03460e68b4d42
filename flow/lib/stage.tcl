source [file dirname [info script]]/kit.tcl

proc flow_fail {text} {
  puts "FLOW FAIL: $text"
  exit 1
}

proc block_build {} {
  return $::env(BLOCK_BUILD)
}

# A query in the constraints that finds nothing stops the flow. Queries with -quiet
# may come back empty.
proc read_constraints {files} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [format {
      set found [::strict_%1$s {*}$args]
      if {"-quiet" ni $args && ![llength $found]} {
        flow_fail "%1$s $args matches nothing"
      }
      return $found
    } $query]
  }
  foreach file $files {
    read_sdc $file
  }
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
}

# Behind the clock tree the constraints are read with clock_tree_built set, so that
# port delays count from the registers' mean clock arrival. A block with hardened
# blocks inside defines read_block_views, which reads their abstracts and Liberty.
proc open_stage {previous {tree 0}} {
  read_kit $::block_macros
  if {[llength [info commands ::read_block_views]]} {
    read_block_views
  }
  read_db [block_build]/$previous.odb
  set_kit_rc
  if {$tree} {
    set ::clock_tree_built 1
  }
  read_constraints $::block_constraints
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
}

proc report_timing_summary {stage} {
  report_worst_slack -max > [report_file $stage.wns.txt]
  report_tns > [report_file $stage.tns.txt]
  report_worst_slack -min > [report_file $stage.hold.txt]
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > [report_file $stage.paths.txt]
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > [report_file $stage.hold_paths.txt]
  report_design_area > [report_file $stage.area.txt]
}

proc save_stage {name} {
  write_db [block_build]/$name.odb
  write_def [block_build]/$name.def
}

# ROUTED REPAIR
# Cells by name with their master and place, to find what a repair on a routed
# design changed.
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Wires of every net that reaches a new, resized or moved cell are removed, so that
# the incremental global route and the detailed route lay them again.
proc unroute_changed {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "routed repair: [dict size $nets] nets to route again"
}

proc report_file {name} {
  file mkdir [block_build]/reports
  return [block_build]/reports/$name
}

# CHECKS
# An input that drives nothing is listed as an endpoint once its delay has a reference
# pin. It is a fault of the netlist, which the sign-off structure check reports, and
# no gap in the constraints.
proc unread_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  expr {$net eq "NULL" || ![llength [$net getITerms]]}
}

# A hardened block's timing view carries the arcs of every mode, and each mode holds
# the other modes' clocks low. The timer then warns of the held clock pins, lists them
# as unclocked, and lists every block pin with a check on them as an open endpoint,
# even where a running clock times that pin. Held pins that match held_clock_pins are
# accepted, and so is an open endpoint at a block pin that has a timed path.
set held_clock_pins {}

proc held_clock_pin {name} {
  foreach pattern $::held_clock_pins {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc timed_block_pin {name} {
  if {[string first / $name] < 0} {
    return 0
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    return 0
  }
  expr {[llength [find_timing_paths -to $pin -path_delay min_max]] > 0}
}

# Ports and block pins in the asynchronous list may go without an input delay, since
# the constraints bound them by set_max_delay instead. The count lines above the
# missing delays, unclocked pins and open endpoints are skipped; every name below
# them still counts.
proc require_constrained {stage asynchronous_inputs} {
  set file [report_file $stage.check_setup.txt]
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
    -loops -generated_clocks > $file
  check_setup -verbose -no_input_delay >> $file
  set channel [open $file]
  set gaps {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" ||
        [regexp {^Warning: There (is|are) [0-9]+ (input ports? missing|unconstrained endpoints?|unclocked register/latch pins?)} $line] ||
        $line in $asynchronous_inputs || [unread_input $line] || [held_clock_pin $line] || [timed_block_pin $line]} {
      continue
    }
    if {[regexp {^\[WARNING [^]]*\] [^:]*: (.*)\.$} $line -> pins] &&
        [llength [lmap pin [split $pins ,] { if {[held_clock_pin [string trim $pin]]} continue; set pin }]] == 0} {
      continue
    }
    lappend gaps $line
  }
  close $channel
  if {[llength $gaps]} {
    flow_fail "constraints leave gaps: [lindex $gaps 0] (see $file)"
  }
}

proc require_legal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      flow_fail "macro $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name leaves the core"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $placed {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        flow_fail "macros $name and $other overlap"
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
          [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
        flow_fail "row [$row getName] runs under macro $name"
      }
    }
    lappend placed $name $box
  }
}

proc require_supplies {{floorplanning 0}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        flow_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set options [list -net [$net getName] -error_file [report_file grid_[$net getName].txt]]
    if {$floorplanning} {
      lappend options -floorplanning
    }
    if {[catch {check_power_grid {*}$options} message]} {
      flow_fail "supply net [$net getName] is not connected: $message"
    }
  }
}
