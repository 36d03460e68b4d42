source flow/lib/kit.tcl

proc handoff_fail {text} {
  puts "FAIL: $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    handoff_fail "$name is not set"
  }
  return $default
}

proc require_file {path} {
  if {![file readable $path]} {
    handoff_fail "cannot read $path"
  }
  return $path
}

# The hand-off folder's netlist and SPEF, each block inside the level by its
# Liberty views (HANDOFF_BLOCKS holds one path prefix a block, as in
# FOLDER/rsw_slice), and the kit's cells and the level's SRAMs on every corner.
# With abstracts, the LEF views are read as well. The sign-off command's SDC
# helper finds the macros and blocks only there, and would otherwise count their
# clock pins into the mean clock arrival.
proc read_handoff_design {corners abstracts} {
  set level [setting HANDOFF_LEVEL]
  set folder [setting HANDOFF_FOLDER]
  set macros [setting HANDOFF_MACROS none]
  set blocks [setting HANDOFF_BLOCKS none]
  if {$macros eq "none"} {
    set macros {}
  }
  if {$blocks eq "none"} {
    set blocks {}
  }

  if {$abstracts} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach macro $macros {
      read_lef [macro_view $macro lef]
    }
    foreach block $blocks {
      read_lef [require_file $block.lef]
    }
  }

  define_corners {*}$corners
  foreach corner $corners {
    if {![info exists ::cell_lib($corner)]} {
      handoff_fail "no corner $corner"
    }
    read_liberty -corner $corner $::cell_lib($corner)
    foreach macro $macros {
      read_liberty -corner $corner [macro_view $macro lib $corner]
    }
    foreach block $blocks {
      read_liberty -corner $corner [require_file ${block}_$corner.lib]
    }
  }

  read_verilog [require_file $folder/$level.v]
  link_design $level

  # OpenSTA's read_spef without -corner annotates only the first corner.
  foreach corner $corners {
    read_spef -corner $corner [require_file $folder/$level.spef]
  }
}

# SLACKS
# The worst setup and hold slack of the paths from an input or to an output at one
# corner, "none" where no path is timed, and "clock" for a clock's source port.
proc port_slack {port side corner} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $paths]} {
    return none
  }
  format %.6f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

# The worst slack at every timed endpoint of the design, {endpoint slack}.
proc endpoint_slacks {side corner} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  return $worst
}

# One row a port (kind input or output) and a timed endpoint (kind endpoint) at
# each corner. Ports compare the budgets and the boundary, endpoints the
# exceptions, case analysis and derates inside.
proc write_slacks {file mode corners} {
  set level [setting HANDOFF_LEVEL]
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set ports [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]]
  set channel [open $file w]
  puts $channel "level\tmode\tcorner\tname\tkind\tsetup_ns\thold_ns"
  foreach corner $corners {
    foreach name $ports {
      set port [get_ports $name]
      if {$name in $sources} {
        set setup clock
        set hold clock
      } else {
        set setup [port_slack $port max $corner]
        set hold [port_slack $port min $corner]
      }
      puts $channel [join [list $level $mode $corner $name [get_property $port direction] $setup $hold] \t]
    }

    set setup [endpoint_slacks max $corner]
    set hold [endpoint_slacks min $corner]
    foreach name [lsort -dictionary [lsort -unique [concat [dict keys $setup] [dict keys $hold]]]] {
      set row [list $level $mode $corner $name endpoint]
      foreach slacks [list $setup $hold] {
        lappend row [expr {[dict exists $slacks $name] ? [format %.6f [dict get $slacks $name]] : "none"}]
      }
      puts $channel [join $row \t]
    }
  }
  close $channel
}
