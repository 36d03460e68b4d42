# SPARE CELLS AND SHARED TIE CELLS
# Sourced by the revision B stage scripts of both levels. Names, mix and limits are
# set by the level's setup; the plan, section Revision B, derives them.

# The group's mix as {cell count use ...}, from flow/revb/spare_group.csv.
proc spare_mix {} {
  set channel [open $::spare_mix_file]
  set mix {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match cell,* $line]} continue
    lassign [split $line ,] cell count use
    if {![string is integer -strict $count] || $use ni {gate flop}} {
      flow_fail "unreadable spare mix line: $line"
    }
    lappend mix $cell $count $use
  }
  close $channel
  return $mix
}
set spare_mix_file [file dirname [info script]]/spare_group.csv

if {![llength [info commands dbu]]} {
  proc dbu {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
  }
}

proc spare_fail {text} {
  flow_fail "spares: $text"
}

# A cell of the level's own logic: a placed standard cell that is no fill, decap,
# antenna diode or spare.
proc logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    return 0
  }
  set name [$master getName]
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name] || $name eq "sg13g2_antennanp"} {
    return 0
  }
  expr {![string match spare_* [$inst getName]]}
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The point of points nearest to {x y}.
proc nearest_point {points x y} {
  set best {}
  set best_distance inf
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $point
    }
  }
  return $best
}

# ANCHORS
# Anchors stand on a checkerboard lattice of pitch cover um, whose diamonds of
# radius cover um tile the plane: in the rotated axes u = x + y and v = x - y each
# cell's nearest lattice point lies within cover um. Each lattice point whose
# diamond holds logic gets an anchor. No coordinate is given by hand.
proc spare_anchors {cover} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set points {}
  foreach inst [$block getInsts] {
    if {[logic_cell $inst]} {
      lappend points [inst_centre $inst]
    }
  }
  if {![llength $points]} {
    spare_fail "no placed logic"
  }
  set limit [dbu $cover]
  set step [expr {2.0 * $limit}]

  # The lattice is shifted to the offset, of sixteen, that leaves the fewest
  # diamonds holding logic.
  set best {}
  foreach du {0.0 0.25 0.5 0.75} {
    foreach dv {0.0 0.25 0.5 0.75} {
      set u0 [expr {[$core xMin] + [$core yMin] + $du * $step}]
      set v0 [expr {[$core xMin] - [$core yMin] + $dv * $step}]
      set diamonds [dict create]
      foreach point $points {
        lassign $point x y
        dict lappend diamonds [expr {round(($x + $y - $u0) / $step)}],[expr {round(($x - $y - $v0) / $step)}] $point
      }
      if {![llength $best] || [dict size $diamonds] < [dict size [lindex $best 2]]} {
        set best [list $u0 $v0 $diamonds]
      }
    }
  }
  lassign $best u0 v0 diamonds

  # A lattice point on free rows takes the group itself; one over a macro, a block
  # or a blockage gives way to the logic cell nearest to it.
  set obstacles {}
  set halo [dbu 10.0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set anchors {}
  foreach key [lsort -dictionary [dict keys $diamonds]] {
    lassign [split $key ,] i j
    set u [expr {$u0 + $i * $step}]
    set v [expr {$v0 + $j * $step}]
    set x [expr {round(($u + $v) / 2)}]
    set y [expr {round(($u - $v) / 2)}]
    set free [expr {$x > [$core xMin] + $halo && $x < [$core xMax] - $halo && $y > [$core yMin] + $halo && $y < [$core yMax] - $halo}]
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend anchors [list $x $y]
    } else {
      lappend anchors [nearest_point [dict get $diamonds $key] $x $y]
    }
  }
  set tiled [llength $anchors]

  # Logic left out of reach, next to macros and blocks, takes further anchors one
  # at a time, each at the uncovered cell that brings the most uncovered cells
  # within reach. At most 300 evenly spread uncovered cells are tried each time.
  while {1} {
    set uncovered {}
    foreach point $points {
      set covered 0
      foreach anchor $anchors {
        if {[manhattan $point $anchor] <= $limit} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend uncovered $point
      }
    }
    if {![llength $uncovered]} break
    set stride [expr {max(1, [llength $uncovered] / 300)}]
    set best {}
    set best_count 0
    for {set index 0} {$index < [llength $uncovered]} {incr index $stride} {
      set candidate [lindex $uncovered $index]
      set count 0
      foreach point $uncovered {
        if {[manhattan $point $candidate] <= $limit} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best_count $count
        set best $candidate
      }
    }
    lappend anchors $best
  }
  puts [format "spares: %d logic cells, %d anchors on the lattice of %.1f um, %d added for cover" \
    [llength $points] $tiled $cover [expr {[llength $anchors] - $tiled}]]
  return $anchors
}

# GROUPS
# Each group's cells go into the free sites nearest to its anchor. Every input is tied low through the group's own tie cells, at most
# tie_fanout pins each, so that a metal-only fix cuts a tie net and not a cell.
# Flip-flops take their clock and reset low too, and join no chain. Gates and tie
# cells are dont_touch; flip-flops are left free, since a dont_touch flip-flop stops
# the tree builder.
proc create_spare_groups {anchors tie_fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set mix [spare_mix]
  set tie_master [$db findMaster sg13g2_tielo]
  set ::spare_free_rows [free_rows]
  set group $::spare_group_count
  set first_group $group
  set cells 0
  set ties 0
  set widest 0
  foreach anchor $anchors {
    lassign $anchor x y
    set prefix [format "spare_g%03d" $group]
    set inputs {}
    set members {}
    set index 0
    foreach {cell count use} $mix {
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        spare_fail "no cell $cell"
      }
      for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block $master [format "%s_%02d" $prefix $index]]
        lappend members $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || ([$iterm getSigType] eq "CLOCK" && [$iterm getIoType] eq "INPUT")} {
            lappend inputs $iterm
          }
        }
        if {$use eq "gate"} {
          lappend ::spare_gates [$inst getName]
        }
        incr index
        incr cells
      }
    }
    for {set first 0; set tie_index 0} {$first < [llength $inputs]} {incr first $tie_fanout; incr tie_index} {
      set name ${prefix}_tie_$tie_index
      set tie [odb::dbInst_create $block $tie_master $name]
      lappend members $tie
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend ::spare_gates $name
      lappend ::spare_tie_nets ${name}_net
      incr ties
    }
    set spread [place_group $members $x $y]
    set widest [expr {max($widest, $spread)}]
    incr group
  }
  puts [format "spares: %d groups of %d cells, %d cells and %d tie cells, farthest cell %.1f um from its anchor" \
    [expr {$group - $first_group}] [expr {$cells / max(1, $group - $first_group)}] $cells $ties [expr {$widest / [dbu 1.0]}]]
  set ::spare_group_count $group
  return [expr {$group - $first_group}]
}
set spare_group_count 0

# FREE SITES
# The free stretches of every row, from the legalized cells, as a dict of row
# bottom to {row x0 x1 ...}. Groups are placed into them directly, largest cell
# first and each as near to its anchor as a stretch allows, so that the legalizer
# has nothing to move: it would otherwise carry a wide flip-flop hundreds of um
# along a narrow, full strip such as the row ends beside a block.
proc free_rows {} {
  set block [ord::get_db_block]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [$blockage getBBox]
  }
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set cursor [$box xMin]
    set stretches {}
    set intervals [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach blocked $blockages {
      if {[$blocked yMin] < [$box yMax] && [$blocked yMax] > $y} {
        lappend intervals [list [$blocked xMin] [$blocked xMax]]
      }
    }
    set intervals [lsort -integer -index 0 $intervals]
    foreach interval $intervals {
      lassign $interval x0 x1
      if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
      if {$x0 > $cursor} {
        lappend stretches $cursor $x0
      }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$cursor < [$box xMax]} {
      lappend stretches $cursor [$box xMax]
    }
    dict lappend rows $y [list $row $stretches]
  }
  return $rows
}

# Places each member in the free stretch that puts its centre nearest to {x y},
# and returns the farthest such distance in database units. The members are FIRM,
# so no later legalizing moves them; spare flip-flops stay free of dont_touch.
proc place_group {members x y {status FIRM}} {
  set farthest 0
  set order [lsort -integer -decreasing -index 0 [lmap inst $members { list [[$inst getMaster] getWidth] $inst }]]
  foreach entry $order {
    lassign $entry width inst
    set master [$inst getMaster]
    set best {}
    set best_cost inf
    dict for {row_y entries} $::spare_free_rows {
      set dy [expr {abs($row_y + [$master getHeight] / 2 - $y)}]
      if {$dy >= $best_cost} continue
      foreach entry $entries {
        lassign $entry row stretches
        set site [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        foreach {x0 x1} $stretches {
          if {$x1 - $x0 < $width} continue
          set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
          set left [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
          if {$left + $width > $x1} {
            set left [expr {$origin + (($x1 - $width - $origin) / $site) * $site}]
          }
          if {$left < $x0} continue
          set cost [expr {abs($left + $width / 2 - $x) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $row_y $row $left]
          }
        }
      }
    }
    if {![llength $best]} {
      spare_fail "no free site for [$inst getName]"
    }
    lassign $best row_y row left
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus $status
    set farthest [expr {max($farthest, $best_cost)}]
    set updated {}
    foreach entry [dict get $::spare_free_rows $row_y] {
      lassign $entry each stretches
      if {$each eq $row} {
        set split {}
        foreach {x0 x1} $stretches {
          if {$left >= $x0 && $left + $width <= $x1} {
            if {$left > $x0} {
              lappend split $x0 $left
            }
            if {$left + $width < $x1} {
              lappend split [expr {$left + $width}] $x1
            }
          } else {
            lappend split $x0 $x1
          }
        }
        set stretches $split
      }
      lappend updated [list $each $stretches]
    }
    dict set ::spare_free_rows $row_y $updated
  }
  return $farthest
}

# Spare gates, spare tie cells and their nets, and the shared tie cells with their
# nets are kept as they are by every later step. Each stage marks them again by
# name, so that the mark does not hang on the database.
proc keep_spares {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match spare_* $name] && ![$master isSequential]} {
      lappend cells $name
    } elseif {[string match tie_shared_* $name]} {
      lappend cells $name
    } else {
      continue
    }
    if {[$master getName] in {sg13g2_tielo sg13g2_tiehi}} {
      set net [[$inst findITerm [expr {[$master getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  if {[llength $cells]} {
    set_dont_touch [get_cells $cells]
  }
  if {[llength $nets]} {
    set_dont_touch [get_nets $nets]
  }
  puts "spares: [llength $cells] cells and [llength $nets] tie nets kept"
}
set spare_gates {}
set spare_tie_nets {}

# TIE CELLS
# Synthesis shares one tie cell among many pins through buffers, and repair_design
# gives each tied pin a tie cell of its own. The tied pins are gathered again
# here: each tie cell takes at most fanout pins. The pins are taken in order of x,
# then y; each free pin starts a cluster of the nearest free pins within the reach
# less the placement allowance, centred on the member whose farthest fellow is
# nearest. The tie then goes into the free site nearest to that member, which
# lies past the macro's halo for a macro pin. Ties that drive a port or anything
# but plain input pins are left alone. The legalized logic must be in place.
proc tied_pins {master output} {
  set block [ord::get_db_block]
  set pins {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      lappend ties [list $inst NULL]
      continue
    }
    if {[llength [$net getBTerms]]} continue
    set loads {}
    set plain 1
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      if {![$iterm isInputSignal]} {
        set plain 0
        break
      }
      lappend loads $iterm
    }
    if {!$plain} continue
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [inst_centre [$iterm getInst]] x y
      }
      lappend pins [list $iterm $x $y]
    }
    lappend ties [list $inst $net]
  }
  return [list $pins $ties]
}

proc tie_clusters {pins fanout reach} {
  set limit [dbu $reach]
  set bucket_size [expr {max(1, $limit)}]
  set buckets [dict create]
  set index 0
  set order [lsort -integer -index 1 [lsort -integer -index 2 $pins]]
  foreach pin $order {
    lassign $pin iterm x y
    dict lappend buckets [expr {$x / $bucket_size}],[expr {$y / $bucket_size}] $index
    incr index
  }
  set taken [lrepeat [llength $order] 0]
  set clusters {}
  for {set seed 0} {$seed < [llength $order]} {incr seed} {
    if {[lindex $taken $seed]} continue
    lassign [lindex $order $seed] -> sx sy
    set bx [expr {$sx / $bucket_size}]
    set by [expr {$sy / $bucket_size}]
    set near {}
    for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
      for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
        if {![dict exists $buckets $i,$j]} continue
        foreach other [dict get $buckets $i,$j] {
          if {[lindex $taken $other] || $other == $seed} continue
          lassign [lindex $order $other] -> ox oy
          set distance [expr {abs($ox - $sx) + abs($oy - $sy)}]
          if {$distance <= $limit} {
            lappend near [list $other $distance]
          }
        }
      }
    }
    set members [list $seed]
    foreach entry [lsort -integer -index 1 $near] {
      if {[llength $members] >= $fanout} break
      lappend members [lindex $entry 0]
    }
    foreach member $members {
      lset taken $member 1
    }
    set best $seed
    set best_spread inf
    foreach member $members {
      set spread 0
      foreach other $members {
        set spread [expr {max($spread, [manhattan [lrange [lindex $order $member] 1 2] [lrange [lindex $order $other] 1 2]])}]
      }
      if {$spread < $best_spread} {
        set best_spread $spread
        set best $member
      }
    }
    if {$best_spread > $limit} {
      set best $seed
    }
    lappend clusters [list [lrange [lindex $order $best] 1 2] [lmap member $members { lindex [lindex $order $member] 0 }]]
  }
  return $clusters
}

# Counts the tie cells that the clusters would take at each reach in reaches, for the
# report from which the setup's reach is chosen.
proc tie_reach_table {fanout reaches file} {
  set channel [open $file w]
  puts $channel "master reach_um tie_cells pins"
  foreach {master output} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set pins [lindex [tied_pins $master $output] 0]
    foreach reach $reaches {
      puts $channel "$master $reach [llength [tie_clusters $pins $fanout $reach]] [llength $pins]"
    }
  }
  close $channel
}

proc share_ties {fanout reach placement} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set farthest 0
  set before 0
  set after 0
  set shared_nets {}
  set shared_cells {}
  foreach {master output} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    lassign [tied_pins $master $output] pins ties
    incr before [llength $ties]
    set clusters [tie_clusters $pins $fanout [expr {$reach - $placement}]]
    foreach tie $ties {
      lassign $tie inst net
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    set ::spare_free_rows [free_rows]
    set tie_master [$db findMaster $master]
    set index 0
    foreach cluster $clusters {
      lassign $cluster location iterms
      lassign $location x y
      set name [format "tie_shared_%s_%d" [string range $master 7 end] $index]
      set inst [odb::dbInst_create $block $tie_master $name]
      set farthest [expr {max($farthest, [place_group [list $inst] $x $y])}]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm $output] connect $net
      foreach iterm $iterms {
        $iterm connect $net
      }
      lappend shared_cells $name
      lappend shared_nets ${name}_net
      incr index
      incr after
    }
  }
  set ::shared_tie_cells $shared_cells
  set ::shared_tie_nets $shared_nets
  puts [format "ties: %d tie cells before sharing, %d after (fanout %d, reach %.1f um, placed up to %.1f um from a pin)" \
    $before $after $fanout $reach [expr {$farthest / [dbu 1.0]}]]
}


# Tie cells by kind, for the stage reports. With limits given, the stage fails on a
# tie cell of more pins than fanout or a pin farther than reach um from its tie,
# or on more logic tie cells than count.
proc report_ties {file {fanout 0} {reach 0} {count 0}} {
  set counts [dict create logic 0 spare 0 pins 0 worst_fanout 0 worst_reach 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tielo sg13g2_tiehi}} continue
    if {[string match spare_* [$inst getName]]} {
      dict incr counts spare
      continue
    }
    dict incr counts logic
    set net [[$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
    if {$net eq "NULL"} continue
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    dict incr counts pins $loads
    dict set counts worst_fanout [expr {max([dict get $counts worst_fanout], $loads)}]
    set centre [inst_centre $inst]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        dict set counts worst_reach [expr {max([dict get $counts worst_reach], [manhattan $centre [list $x $y]])}]
      }
    }
  }
  set channel [open $file w]
  puts $channel [format "logic tie cells %d, tied pins %d, widest fanout %d, farthest pin %.1f um; spare tie cells %d" \
    [dict get $counts logic] [dict get $counts pins] [dict get $counts worst_fanout] \
    [expr {[dict get $counts worst_reach] / [dbu 1.0]}] [dict get $counts spare]]
  close $channel
  if {$fanout && [dict get $counts worst_fanout] > $fanout} {
    flow_fail "a tie cell drives [dict get $counts worst_fanout] pins, over $fanout (see $file)"
  }
  if {$reach && [dict get $counts worst_reach] > [dbu $reach]} {
    flow_fail [format "a tied pin lies %.1f um from its tie cell, over %.1f um (see %s)" \
      [expr {[dict get $counts worst_reach] / [dbu 1.0]}] $reach $file]
  }
  if {$count && [dict get $counts logic] > $count} {
    flow_fail "[dict get $counts logic] tie cells of the logic, over $count (see $file)"
  }
}

# SPARE REACH
# Every logic cell must have a whole group within reach um, Manhattan from its
# centre to the group's farthest cell. The farthest of a group's cells from a point
# follows from the least and largest x + y and x - y over its cells' centres. The
# distances are listed farthest first.
proc spare_distances {} {
  set block [ord::get_db_block]
  set extremes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
    lassign [inst_centre $inst] x y
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    if {[dict exists $extremes $group]} {
      lassign [dict get $extremes $group] low_sum high_sum low_difference high_difference
      dict set extremes $group [list [expr {min($low_sum, $sum)}] [expr {max($high_sum, $sum)}] \
        [expr {min($low_difference, $difference)}] [expr {max($high_difference, $difference)}]]
    } else {
      dict set extremes $group [list $sum $sum $difference $difference]
    }
  }
  if {![dict size $extremes]} {
    spare_fail "no spare group"
  }
  set distances {}
  foreach inst [$block getInsts] {
    if {![logic_cell $inst]} continue
    lassign [inst_centre $inst] x y
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    set nearest inf
    dict for {group values} $extremes {
      lassign $values low_sum high_sum low_difference high_difference
      set distance [expr {max($sum - $low_sum, $high_sum - $sum, $difference - $low_difference, $high_difference - $difference)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    lappend distances [list $nearest $inst $x $y]
  }
  return [list [dict size $extremes] [lsort -integer -decreasing -index 0 $distances]]
}

# Logic that the placed groups leave out of reach, where a group had to spread in
# full rows, gets a further group at its farthest cell, until every cell is within
# reach.
proc cover_spare_reach {reach tie_fanout} {
  for {set added 0} {$added < 20} {incr added} {
    lassign [lindex [lindex [spare_distances] 1] 0] distance inst x y
    if {$distance <= [dbu $reach]} {
      puts "spares: $added groups added for reach"
      return
    }
    create_spare_groups [list [list $x $y]] $tie_fanout
  }
  spare_fail "logic still out of reach after 20 added groups"
}

proc require_spare_reach {reach file} {
  lassign [spare_distances] groups distances
  lassign [lindex $distances 0] worst inst
  set channel [open $file w]
  puts $channel [format "spare groups %d, logic cells %d, farthest whole group %.1f um from %s, reach %.1f um" \
    $groups [llength $distances] [expr {$worst / [dbu 1.0]}] [$inst getName] $reach]
  close $channel
  if {$worst > [dbu $reach]} {
    spare_fail [format "%s lies %.1f um from its nearest whole group, over %.1f um (see %s)" \
      [$inst getName] [expr {$worst / [dbu 1.0]}] $reach $file]
  }
}

# Spare flip-flops have their clock tied low, so the timer lists their clock pins
# as unclocked; the constraint check takes those pins and no others.
proc spare_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend pins [$inst getName]/CLK
    }
  }
  return $pins
}
