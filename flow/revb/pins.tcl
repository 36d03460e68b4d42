# PINS OF THE RELEASED LAYOUT
# Revision B is a drop-in for release 1.2, so every signal pin takes the layer and
# shape that it has in the released layout's DEF, in place of a new pin placement.
proc released_pins {def_file} {
  if {[catch {open $def_file} channel]} {
    flow_fail "cannot read the released pins from $def_file"
  }
  set text [read $channel]
  close $channel
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < 0} {
    flow_fail "no PINS section in $def_file"
  }
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
  set pins [dict create]
  foreach entry [split [string range $text $start $end] \;] {
    if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry -> name]} continue
    if {[regexp {\+\s+SPECIAL|\+\s+USE\s+(POWER|GROUND)} $entry]} continue
    if {![regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> layer x0 y0 x1 y1] ||
        ![regexp {\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> status x y orient]} {
      flow_fail "unreadable pin $name in $def_file"
    }
    if {[regexp -all {\+\s+LAYER} $entry] != 1 || $orient ne "N"} {
      flow_fail "pin $name in $def_file has more than one shape or turns ($orient)"
    }
    dict set pins [string map {\\ {}} $name] [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  if {$units != [[ord::get_db_tech] getDbUnitsPerMicron]} {
    flow_fail "$def_file counts $units units a micron"
  }
  return $pins
}

proc copy_released_pins {def_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pins [released_pins $def_file]
  set copied 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins $name]} {
      flow_fail "port $name has no pin in $def_file"
    }
    lassign [dict get $pins $name] layer x0 y0 x1 y1
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    dict unset pins $name
    incr copied
  }
  if {[dict size $pins]} {
    flow_fail "$def_file has pins that revision B lacks: [lrange [dict keys $pins] 0 4]"
  }
  puts "pins: $copied signal pins placed as in $def_file"
}

# INPUT PORT BUFFERS
# Every input port but the clocks drives exactly one buffer. buffer_ports leaves a
# port alone whose net timed placement has already split among repeaters, and
# such a port gets its buffer here. The nets from the ports to their buffers are
# then kept from later repair, which would otherwise add loads to them again. An
# input that drives nothing has no buffer.
proc input_ports {clocks} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clocks} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![llength [$net getITerms]]} continue
    lappend ports $bterm
  }
  return $ports
}

proc single_buffer {net} {
  set loads [$net getITerms]
  expr {[llength $loads] == 1 &&
    [get_property [lindex [get_lib_cells [[[[lindex $loads 0] getInst] getMaster] getName]] 0] is_buffer]}
}

proc keep_port_buffers {clocks buffer_cell} {
  set added 0
  set nets {}
  foreach bterm [input_ports $clocks] {
    set net [$bterm getNet]
    if {![single_buffer $net]} {
      set name [string map {[ _ ] _} [$bterm getName]]
      insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name ${name}_port_buffer -net_name ${name}_buffered
      incr added
    }
    lappend nets [[$bterm getNet] getName]
  }
  set_dont_touch [get_nets $nets]
  puts "ports: $added input ports buffered by hand, [llength $nets] port nets kept"
}

proc require_port_buffers {clocks} {
  set faults {}
  foreach bterm [input_ports $clocks] {
    if {![single_buffer [$bterm getNet]]} {
      lappend faults "[$bterm getName] ([llength [[$bterm getNet] getITerms]] loads)"
    }
  }
  if {[llength $faults]} {
    flow_fail "input ports without a single buffer: [lrange $faults 0 4]"
  }
}
