source flow/lib/kit.tcl

proc check_fail {text} {
  puts "FAIL: $text"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    check_fail "cannot read $path"
  }
  return $path
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    check_fail "$name is not set"
  }
  return $default
}

# VIEWS
# One corner a session, so that no arrival mixes slow and fast figures.
set corner [setting CHECK_CORNER]
if {![info exists cell_lib($corner)]} {
  check_fail "no corner $corner"
}
read_lef $tech_lef
read_lef $cell_lef
read_liberty $cell_lib($corner)
set cell_library [file rootname [file tail $cell_lib($corner)]]
foreach macro [setting CHECK_MACROS none] {
  if {$macro eq "none"} continue
  read_lef [macro_view $macro lef]
  read_liberty [macro_view $macro lib $corner]
}

# DESIGN
# Netlists are linked with their hierarchy kept, so that each slice copy takes its
# own parasitics.
set database [setting CHECK_DB none]
if {$database ne "none"} {
  read_db [require_file $database]
} else {
  foreach netlist [setting CHECK_NETLISTS] {
    read_verilog [require_file $netlist]
  }
  link_design -hier [setting CHECK_TOP]
}

# PARASITICS
# Each entry is a file for the top or INSTANCE=FILE for a block copy. Without any,
# a database is estimated from placement, which only suits a look before routing.
set parasitics [setting CHECK_SPEF none]
if {$parasitics eq "none"} {
  if {$database eq "none"} {
    check_fail "netlists need parasitics"
  }
  set_kit_rc
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement"
} else {
  foreach entry $parasitics {
    if {[regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
      read_spef -path $instance [require_file $file]
    } else {
      read_spef [require_file $entry]
    }
  }

  # A driver without parasitics counts only where its net has a load, since open
  # outputs (spare SRAM ports, unread block pins) carry no wire to extract.
  set annotation [file join [setting CHECK_OUT] annotation.txt]
  report_parasitic_annotation -report_unannotated > $annotation
  set channel [open $annotation]
  set kind ""
  set missing {}
  set counts [dict create]
  set spares 0
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count partial]} {
      set kind [expr {$partial eq "" ? "unannotated" : "partly annotated"}]
      dict set counts $kind 0
      continue
    }
    if {$kind eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      check_fail "unparsed line in $annotation: $line"
    }
    # Spare cells' outputs are open by design and are counted apart.
    if {[regexp {(^|/)spare_g[0-9]+_[0-9]+/[^/]+$} $name]} {
      incr spares
      continue
    }
    dict incr counts $kind
    if {[dict get $counts $kind] > 1000} {
      check_fail "over 1000 drivers are $kind, see $annotation"
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
      check_fail "no pin or port $name, listed in $annotation"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} continue
    set loads [lmap pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set pin
    }]
    if {[llength $loads] || $kind eq "partly annotated"} {
      lappend missing "$name ($kind)"
    }
  }
  close $channel
  puts "annotation: $spares open spare outputs left out"
  if {[llength $missing]} {
    check_fail "[llength $missing] loaded nets lack parasitics, first [lrange $missing 0 4]"
  }
}

# CONSTRAINTS
# Read after the parasitics, as sign-off does, so that a budget counted from the
# mean register arrival takes that mean from the extracted clock tree.
set ::clock_tree_built 1
foreach sdc [setting CHECK_SDC] {
  read_sdc [require_file $sdc]
}
set_propagated_clock [all_clocks]
