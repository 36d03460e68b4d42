source [file dirname [info script]]/setup.tcl

# DESIGN
read_kit $block_macros
read_slice_views
read_verilog $block_netlist
link_design $block_top

# SCAN FLIP-FLOPS
# The top's own flip-flops become scan cells before the grid is built. The
# slices bring their chains with them.
scan_swap $scan_enable
read_constraints $block_constraints
set_kit_rc

# OBJECTS
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::units} }
proc dbu {value} { expr {round($value * $::units)} }
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set slices {}
set banks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $slice_cell} {
    lappend slices $inst
  } elseif {$master eq $ring_bank} {
    if {![regexp {u_bank_([a-z0-9]+)_([01])} [$inst getName] -> band index]} {
      flow_fail "ring bank [$inst getName] names no band and bank"
    }
    dict set banks $band $index $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 4} {
  flow_fail "expected four slices, found [llength $slices]"
}
foreach band $bands {
  if {![dict exists $banks $band 0] || ![dict exists $banks $band 1]} {
    flow_fail "band $band lacks a ring bank"
  }
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set bank_master [[dict get $banks l1 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# OUTLINE
# The core is the west column of banks, the middle column and the slice stack,
# with a strip east of the slices for the pool link's port buffers. It is
# rounded up to whole sites and rows, and the die adds the margin all round.
set east_strip 24.0
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set sites [expr {int(ceil(($bank_width + $middle_column + $slice_width + $east_strip) / $site_width))}]
set rows [expr {int(ceil((4 * $slice_height + 3 * $slice_channel) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
make_kit_tracks

set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, slice %.2f x %.2f um" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $slice_width $slice_height]

# SLICES
# Stacked on the east from u_slice0 in the north, with plain channels between them.
set site_step [$site getWidth]
set slice_x [expr {(([$core xMax] - [dbu $east_strip] - [$slice_master getWidth] - [$core xMin]) / $site_step) * $site_step + [$core xMin]}]
set slice_centres {}
foreach inst $slices number {0 1 2 3} {
  set y [expr {[$core yMax] - (($number + 1) * [$slice_master getHeight]) - $number * [dbu $slice_channel]}]
  $inst setOrient R0
  $inst setLocation $slice_x $y
  $inst setPlacementStatus FIRM
  lappend slice_centres [expr {$y + [$slice_master getHeight] / 2}]
  puts [format "slice %s: R0 at %.2f %.2f" [$inst getName] [um $slice_x] [um $y]]
}

# RING BANKS
# One band pair beside each slice, L1 in the north. Bank 0 lies above the
# channel (R0) and bank 1 below it mirrored (MX), so both rows of pins face the
# channel. The channel is rounded up to whole rows.
set channel_rows [expr {int(ceil($bank_channel / $row_height))}]
set channel [expr {$channel_rows * [$site getHeight]}]
foreach band $bands centre $slice_centres {
  set bottom [expr {[$core yMin] + (($centre - $channel / 2 - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
  set top [expr {$bottom + $channel}]
  set upper [dict get $banks $band 0]
  set lower [dict get $banks $band 1]
  $upper setOrient R0
  $upper setLocation [$core xMin] $top
  $lower setOrient MX
  $lower setLocation [$core xMin] [expr {$bottom - [$bank_master getHeight]}]
  foreach inst [list $upper $lower] {
    $inst setPlacementStatus FIRM
  }
  puts [format "band %s: channel %.2f to %.2f um" $band [um $bottom] [um $top]]
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# EAST STRIP
# The halo leaves 13.9 um of row east of each slice, less than a spare
# flip-flop (16.8 um), and the pool link's port buffers there need a whole spare
# group within reach. Outside the slice's pool pin window the strip's rows start
# east_halo um from the slice instead.
set east_halo 4.8
set pool_rows 0
foreach inst $slices {
  set box [$inst getBBox]
  set pin_bottom inf
  set pin_top -inf
  foreach iterm [$inst getITerms] {
    if {![string match pool_* [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    set pin_bottom [expr {min($pin_bottom, [$pin yMin])}]
    set pin_top [expr {max($pin_top, [$pin yMax])}]
  }
  set pin_bottom [expr {$pin_bottom - [dbu $macro_halo_x]}]
  set pin_top [expr {$pin_top + [dbu $macro_halo_x]}]
  set start [expr {[$core xMin] + (([$box xMax] + [dbu $east_halo] - [$core xMin] + $site_step - 1) / $site_step) * $site_step}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] <= [$box xMax] || [$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
    if {[$row_box yMax] > $pin_bottom && [$row_box yMin] < $pin_top} continue
    if {$start >= [$row_box xMin]} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [$row_box yMin]
    set sites [expr {([$row_box xMax] - $start) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites [$site getWidth]
    incr pool_rows
  }
}
puts "east strip: $pool_rows rows start $east_halo um from the slices"

# The channels between slices carry only the top's wires to the lower slices,
# so no cell may be placed there.
set slice_box [[lindex $slices 0] getBBox]
foreach upper [lrange $slices 0 end-1] lower [lrange $slices 1 end] {
  create_blockage -region [list [um [$slice_box xMin]] [um [[$lower getBBox] yMax]] \
    [um [$slice_box xMax]] [um [[$upper getBBox] yMin]]]
}

# REGISTER-RING NODE
# The node, its clock mux and reset synchronizer are held to the north end of the
# middle column, under the ring's pins. Other cells may share the region.
set ring_region [odb::dbRegion_create $block ring_node]
odb::dbBox_create $ring_region [expr {[$core xMin] + [$bank_master getWidth]}] [expr {[$core yMax] - [dbu $ring_node_height]}] \
  $slice_x [$core yMax]
$ring_region setRegionType INCLUSIVE
set ring_group [odb::dbGroup_create $ring_region ring_node]
set ring_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^u_ring_(node|clock_mux|reset_sync)\.} [$inst getName]]} {
    $ring_group addInst $inst
    incr ring_cells
  }
}
if {!$ring_cells} {
  flow_fail "no cell of the register-ring node found"
}

# PINS
# As in release 1.2's routed top, whose pins release 1.0's floorplan placed.
copy_released_pins $released_pins

# CHECKS
require_legal_macros
require_constrained 2_floorplan $asynchronous_inputs

save_stage 2_floorplan
