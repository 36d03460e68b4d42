# Metal-only change of revision B1 on revision B's routed layout. The stage scripts
# of each level find their logic nets, take spare cells and rewire them with the
# procs below, and write the edited DEF with the list of nets to route again.

# LAYERS
# A net that is routed again loses every wire, so a net may change only if its
# wires lie on the layers that the change routes on. Tie nets and spares are
# chosen the same way.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc on_eco_layers {net} {
  foreach layer [wire_layers $net] {
    if {$layer ni $::eco_layers} {
      return 0
    }
  }
  return 1
}

# NETS
proc register_pin_net {register pin} {
  set inst [[ord::get_db_block] findInst $register]
  if {$inst eq "NULL"} {
    flow_fail "ECO: no register $register"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    flow_fail "ECO: $register/$pin has no net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A register's value on a net that the change may load: its own output net, else
# the output net of a buffer on it.
proc register_value_net {register} {
  set net [register_pin_net $register Q]
  if {[on_eco_layers $net] && [has_fanout_room $net]} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] || [$iterm isOutputSignal]} continue
    set copy [[[$iterm getInst] findITerm X] getNet]
    if {$copy ne "NULL" && [on_eco_layers $copy] && [has_fanout_room $copy]} {
      puts "ECO: $register read from [$copy getName], a buffered copy, since [$net getName] reaches [wire_layers $net]"
      return $copy
    }
  }
  flow_fail "ECO: neither [$net getName] nor a buffered copy of $register lies on $::eco_layers alone"
}

# A net may take a new load while its loads stay within the kit's fanout limit.
proc has_fanout_room {net} {
  expr {[llength [load_pins $net]] < $::eco_max_fanout}
}

# The first of the given nets that the change may load
proc usable_net {function names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [on_eco_layers $net] && [has_fanout_room $net]} {
      return $net
    }
  }
  flow_fail "ECO: no net computing $function lies on $::eco_layers with room for a load (of $names)"
}

proc changed_net {net} {
  dict set ::eco_changed [$net getName] $net
}

# SPARES
# A spare is free while every input sits on its group's tie net and its output
# drives nothing.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_g*_tie_*_net [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc spare_ties_on_eco_layers {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_g*_tie_*_net [$net getName]] && ![on_eco_layers $net]} {
      return 0
    }
  }
  return 1
}

# Spare cells of the given kinds, all from the group nearest to a point that has
# them free with its tie nets on the change's layers, so that the nets between
# them stay within the group. The cells come back in the order of the kinds.
proc take_group {masters x y} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_g\d+)_\d+$} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    dict lappend groups $group [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set best {}
  set best_distance 0
  dict for {group cells} $groups {
    set free [dict create]
    set x_sum 0
    set y_sum 0
    foreach cell $cells {
      lassign $cell inst cell_x cell_y
      incr x_sum $cell_x
      incr y_sum $cell_y
      if {[dict exists $::eco_spares [$inst getName]] || ![spare_is_free $inst] || ![spare_ties_on_eco_layers $inst]} continue
      dict lappend free [[$inst getMaster] getName] $inst
    }
    set taken {}
    foreach master $masters {
      set candidates [expr {[dict exists $free $master] ? [dict get $free $master] : {}}]
      set candidates [lmap inst $candidates {expr {$inst in $taken ? [continue] : $inst}}]
      if {![llength $candidates]} {
        set taken {}
        break
      }
      lappend taken [lindex $candidates 0]
    }
    if {![llength $taken]} continue
    set count [llength $cells]
    set distance [expr {abs($x_sum / $count - $x) + abs($y_sum / $count - $y)}]
    if {![llength $best] || $distance < $best_distance} {
      set best $taken
      set best_distance $distance
    }
  }
  if {![llength $best]} {
    flow_fail "ECO: no spare group has $masters free with its ties on $::eco_layers"
  }
  foreach inst $best {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    dict set ::eco_spares [$inst getName] [list [[$inst getMaster] getName] [expr {$distance / [dbu 1.0]}]]
    $inst setDoNotTouch 0
  }
  return $best
}

# Inputs move from the tie nets onto the given nets, and the output drives a net
# of its own, new unless given. Inputs left out stay tied.
proc wire_spare {inst inputs output_name} {
  set block [ord::get_db_block]
  if {[$block findNet $output_name] ne "NULL"} {
    flow_fail "ECO: net $output_name exists already"
  }
  set output [odb::dbNet_create $block $output_name]
  $output setSigType SIGNAL
  connect_spare $inst $inputs $output
  return $output
}

proc connect_spare {inst inputs output} {
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      changed_net $tie
      $iterm disconnect
    }
    $iterm connect $net
    changed_net $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  changed_net $output
  dict lappend ::eco_spares [$inst getName] [$output getName]
}

# The loads of a net, scan data inputs left out, move onto another net.
proc move_loads {from to {kept_pins {SCD}}} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in $kept_pins} continue
    if {[[$iterm getInst] isDoNotTouch]} {
      flow_fail "ECO: [[$iterm getInst] getName] is kept from changes"
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  changed_net $from
  changed_net $to
  return $moved
}

proc load_pins {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }
}

proc point_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# KEPT CELLS AND NETS
# The finish session reads a DEF, which carries no dont_touch, so the marks of the
# start database are listed here and set again there.
proc record_dont_touch {file} {
  set channel [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      puts $channel "instance [$inst getName]"
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      puts $channel "net [$net getName]"
    }
  }
  close $channel
}

proc restore_dont_touch {file} {
  set block [ord::get_db_block]
  set channel [open $file]
  set counts {instance 0 net 0}
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line kind name
    set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
      flow_fail "ECO: kept $kind $name is missing"
    }
    $object setDoNotTouch 1
    dict incr counts $kind
  }
  close $channel
  puts "ECO: dont_touch set again on [dict get $counts instance] cells and [dict get $counts net] nets"
}

# OUTPUT
# Wires of the changed nets are removed, and the edited design, the changed nets
# and the spares taken are written for the routing session.
proc write_edit {folder} {
  file mkdir $folder
  foreach net [dict values $::eco_changed] {
    set lost {}
    foreach layer [wire_layers $net] {
      if {$layer in $::eco_held_layers && [$net getName] ni $::eco_released_nets} {
        flow_fail "ECO: [$net getName] has wires on $layer, which the change holds"
      }
      if {$layer ni $::eco_layers} {
        lappend lost $layer
      }
    }
    if {[llength $lost]} {
      puts "ECO: [$net getName] loses its wires on $lost"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set channel [open $folder/changed_nets.txt w]
  puts $channel [join [lsort [dict keys $::eco_changed]] \n]
  close $channel
  set channel [open $folder/spares_used.tsv w]
  puts $channel "instance\tcell\tdistance_um\tnet"
  dict for {name entry} $::eco_spares {
    lassign $entry master distance net
    puts $channel [format "%s\t%s\t%.1f\t%s" $name $master $distance $net]
  }
  close $channel
  write_def $folder/edit.def
  puts "ECO: [dict size $::eco_spares] spare cells taken, [dict size $::eco_changed] nets to route again"
}

set eco_max_fanout 8               ;# the kit's default_max_fanout, which sign-off applies
set eco_changed [dict create]
set eco_spares [dict create]
