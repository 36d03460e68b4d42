source flow/rsw_slice/setup.tcl

set failures {}
proc expect {condition text} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $text
  }
}

foreach lef $env(FLOORPLAN_LEFS) {
  read_lef $lef
}
read_def $env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {$value / $::units} }

# OUTLINE AND UTILIZATION
# The outline is sized from the synthesized netlist, with every flip-flop counted as
# its scan twin, and the macros. What placement adds (buffers, tie cells, sizing) is
# reported and held under a ceiling.
set channel [open $env(SYNTH_NETLIST)]
set planned_area 0.0
set db [ord::get_db]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*(sg13g2_\S+|RM_\S+)\s+\S+\s*\(} $line -> cell]} continue
  if {[dict exists $scan_twins $cell]} {
    set cell [dict get $scan_twins $cell]
  }
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    lappend failures "the synthesized netlist holds $cell, which no LEF gives"
    continue
  }
  set planned_area [expr {$planned_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
close $channel

# Spare cells and their tie cells are no part of the logic that the target covers.
# They are reported on top, and left out of the scan checks below.
set placed_area 0.0
set spare_area 0.0
set spares {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    dict set spares [$inst getName] 1
    continue
  }
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {$planned_area / ($core_width * $core_height)}]
set placed_utilization [expr {$placed_area / ($core_width * $core_height)}]
set spare_utilization [expr {($placed_area + $spare_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "outline %.2f x %.2f um, aspect %.4f, utilization %.2f %% synthesized, %.2f %% placed" \
  $core_width $core_height $aspect [expr {100 * $utilization}] [expr {100 * $placed_utilization}]]
puts [format "utilization with %d spare cells (%.1f um2) %.2f %% placed" \
  [dict size $spares] $spare_area [expr {100 * $spare_utilization}]]
expect {$planned_area > 0} "no cells found in $env(SYNTH_NETLIST)"
expect {abs($aspect - $aspect_ratio) <= 0.01} "core aspect $aspect, planned $aspect_ratio"
# A layout that keeps a released outline keeps its die, and its utilization is
# only reported against the plan.
if {[info exists env(FLOORPLAN_KEPT_DEF)]} {
  set channel [open $env(FLOORPLAN_KEPT_DEF)]
  set header [read $channel 20000]
  close $channel
  if {![regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $header -> x0 y0 x1 y1]} {
    lappend failures "no die area in $env(FLOORPLAN_KEPT_DEF)"
  } else {
    expect {[$die xMin] == $x0 && [$die yMin] == $y0 && [$die xMax] == $x1 && [$die yMax] == $y1} \
      "die differs from the kept outline of $env(FLOORPLAN_KEPT_DEF)"
  }
  puts [format "kept outline: utilization %.2f %% synthesized against the planned %.2f %%" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  expect {abs($utilization - $target_utilization) <= 0.0025} "utilization of the synthesized netlist $utilization, planned $target_utilization"
}
expect {$placed_utilization <= $target_utilization + 0.06} "placement raised utilization to $placed_utilization"

# COEFFICIENT BANKS
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst $macros { if {[[$inst getMaster] getName] ne $coefficient_bank} continue; set inst }]]
expect {[llength $banks] == 2} "[llength $banks] coefficient banks, planned 2"
set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach inst $banks orient {R0 MX} edge {north south} {
  if {$inst eq ""} continue
  set name [$inst getName]
  set box [$inst getBBox]
  expect {[$inst getOrient] eq $orient} "$name is [$inst getOrient], planned $orient"
  if {$edge eq "north"} {
    expect {[$box yMax] == [$core yMax]} "$name is not along the north edge"
  } else {
    expect {[$box yMin] == [$core yMin]} "$name is not along the south edge"
  }
  set offset [um [expr {([$box xMin] + [$box xMax]) / 2.0 - $core_centre}]]
  expect {abs($offset) <= 1.0} "$name is [format %.2f $offset] um off the centre"
}

# KEEP-OUTS
set halo [expr {round($bank_halo * $units)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    expect {!([$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax])} \
      "row [$row getName] enters the keep-out of [$inst getName]"
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set o [$other getBBox]
    if {[$o xMin] < $x1 && $x0 < [$o xMax] && [$o yMin] < $y1 && $y0 < [$o yMax]} {
      lappend failures "cell [$other getName] lies in the keep-out of [$inst getName]"
    }
  }
}

# PINS
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend failures "port $name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      expect {$layer eq $pin_layer} "port $name is on $layer, planned $pin_layer"
      if {[string match pool_* $name]} {
        expect {[$box xMax] == [$die xMax]} "port $name is not on the east edge"
        set y [um [expr {([$box yMin] + [$box yMax]) / 2.0 - $middle}]]
        expect {abs($y) <= $pool_pin_window / 2} "port $name is [format %.1f $y] um from mid-height"
      } else {
        expect {[$box xMin] == [$die xMin]} "port $name is not on the west edge"
      }
    }
  }
}

# ROUTING LAYERS
set layers [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} { set name }]
lassign [split $signal_layers -] lowest highest
expect {[lsearch $layers $highest] >= 0 && [lsearch $layers $highest] <= [lsearch $layers Metal5]} \
  "signals may reach $highest, planned Metal5 at most"
expect {[lsearch $layers $lowest] >= 0 && [lsearch $layers $lowest] <= [lsearch $layers $highest]} \
  "signal layers $signal_layers are not a range"
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend failures "signal net [$net getName] is routed before the check; routed layers are judged at sign-off"
    break
  }
}

# SCAN CHAINS
# A chain is followed from its scan input through buffers and inverters to each
# scan cell's SCD pin, and on from that cell's Q.
proc passes_through {inst} {
  string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]
}
proc next_scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {[passes_through $inst]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

set scan_cells {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} continue
  if {[dict exists $spares [$inst getName]]} {
    incr spare_flops
    continue
  }
  if {[$master findMTerm GCLK] ne "NULL"} continue
  if {[$master findMTerm SCD] eq "NULL"} {
    lappend failures "flip-flop [$inst getName] is no scan cell"
  } else {
    dict set scan_cells [$inst getName] 0
  }
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    set loads [next_scan_loads $net]
    if {[llength $loads] != 1} {
      lappend failures "chain $chain forks or stops after [llength $loads] loads at net [$net getName]"
      break
    }
    set load [lindex $loads 0]
    if {[string match scan_out* [$load getName]]} {
      expect {[$load getName] eq "scan_out\[$chain\]"} "chain $chain ends at [$load getName]"
      break
    }
    set name [$load getName]
    if {![dict exists $scan_cells $name] || [dict get $scan_cells $name]} {
      lappend failures "chain $chain reaches $name twice or outside the scan cells"
      break
    }
    dict set scan_cells $name 1
    incr length
    set last $name
    set net [[$load findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend failures "chain $chain stops at $name, whose Q is open"
      break
    }
  }
  expect {![string match $synchronizer_first_stage $last]} "chain $chain ends on the synchronizer stage $last"
  lappend lengths $length
  puts "chain $chain: $length cells, last $last"
}
set left [llength [lmap {name seen} $scan_cells { if {$seen} continue; set name }]]
expect {$left == 0} "$left scan cells lie on no chain"
if {[llength $lengths] == $scan_chains} {
  expect {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains are unbalanced: $lengths"
}

# SCAN ENABLE
# Every scan cell and clock gate takes its test enable from scan_en, through buffers only.
set enable [[$block findBTerm $scan_enable] getNet]
set reached {}
set nets [list $enable]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[passes_through $inst]} {
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      dict set reached [$inst getName] 1
    }
  }
}
set enables 0
set spare_enables 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] eq "NULL"} continue
  if {[dict exists $spares [$inst getName]]} {
    incr spare_enables
    continue
  }
  incr enables
  expect {[dict exists $reached [$inst getName]]} "[$inst getName] takes its scan enable elsewhere"
}
set fanout [llength [lmap iterm [$enable getITerms] { set iterm }]]
expect {$fanout <= 8} "scan_en drives $fanout pins without a buffer tree"
puts "scan enable: $enables pins, $fanout on the port's own net"
puts "spare cells left out: [dict size $spares] of the utilization, $spare_flops of the chains, $spare_enables of the scan enable"

# VERDICT
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL: $failure"
  }
  puts "check_floorplan: FAIL ([llength $failures] faults)"
  exit 1
}
puts "check_floorplan: PASS"
