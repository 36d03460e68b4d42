# SCAN TWINS
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Rebuilds each flip-flop as its scan twin under the same name, with the scan enable
# wired. Until the chains are stitched each scan input reads its own output, which
# keeps every data pin timed.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} {
      continue
    }
    set twin [$db findMaster [dict get $::scan_twins $master]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect [q_net $inst]
    incr count
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && [$master findMTerm SCD] eq "NULL" && [$master findMTerm GCLK] eq "NULL"} {
      flow_fail "flip-flop [$inst getName] ([$master getName]) has no scan twin"
    }
  }
  puts "scan: $count flip-flops swapped"
  return $count
}

proc scan_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders cells along columns of the given width, up one column and down the next.
proc serpentine {cells column_width direction} {
  set keyed {}
  foreach inst $cells {
    lassign [instance_centre $inst] x y
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list [expr {$direction * $column}] $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Drives the scan output port from the given net. The tie cell that held the port
# low goes once nothing else reads its net.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set drivers {}
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm $drivers {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Stitches the scan cells into chains by location. The die is parted into as many
# horizontal bands as chains; each chain runs east through the outer half of its
# band and back west through the inner half, so that it starts and ends on the
# west edge beside its ports. A chain never ends on a synchronizer's first stage.
proc scan_stitch {chains first_stage_pattern} {
  set block [ord::get_db_block]
  set cells [lmap entry [lsort -integer -index 0 [lmap inst [scan_cells] {
    list [lindex [instance_centre $inst] 1] $inst
  }]] { lindex $entry 1 }]
  set total [llength $cells]
  set column [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 40}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set from [expr {$chain * $total / $chains}]
    set to [expr {($chain + 1) * $total / $chains - 1}]
    set band [lrange $cells $from $to]
    set half [expr {[llength $band] / 2}]
    set order [concat [serpentine [lrange $band 0 [expr {$half - 1}]] $column 1] \
                      [serpentine [lrange $band $half end] $column -1]]
    if {[string match $first_stage_pattern [[lindex $order end] getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set net [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SCD]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $net
      set net [q_net $inst]
    }
    drive_port "scan_out\[$chain\]" $net
    puts "scan: chain $chain holds [llength $order] cells"
  }
}
