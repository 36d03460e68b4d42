source [file dirname [info script]]/setup.tcl

# DESIGN
read_kit $block_macros
read_verilog $block_netlist
link_design $block_top

# SCAN FLIP-FLOPS
# The swap comes before the grid, and before sizing, so that the outline counts
# the scan flip-flops.
scan_swap $scan_enable
read_constraints $block_constraints
set_kit_rc

# OUTLINE
# Release 2.1's die, so that the slice drops into the top in its place. The core
# keeps the margins of every release.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [open $released_outline]
set header [read $channel 20000]
close $channel
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> def_units] ||
    ![regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $header -> x0 y0 x1 y1]} {
  flow_fail "no die area in $released_outline"
}
set die_width [expr {double($x1 - $x0) / $def_units}]
set die_height [expr {double($y1 - $y0) / $def_units}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_kit_tracks

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite CoreSite]
  if {$site ne "NULL"} break
}

set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f %%, aspect %.4f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}] [expr {$core_width / $core_height}]]

# COEFFICIENT BANKS
# Bank 0 lies along the north edge with its pins facing south, bank 1 mirrored along
# the south edge with its pins facing north, both centred on the filter between them.
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $coefficient_bank} continue
    set inst
  }]]
if {[llength $banks] != 2} {
  flow_fail "expected two coefficient banks, found [llength $banks]"
}
set site_step [$site getWidth]
foreach inst $banks orient {R0 MX} {
  set master [$inst getMaster]
  set x [expr {[$core xMin] + (([$core dx] - [$master getWidth]) / 2 / $site_step) * $site_step}]
  set y [expr {$orient eq "R0" ? [$core yMax] - [$master getHeight] : [$core yMin]}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "bank [$inst getName]: $orient at [expr {double($x) / $units}] [expr {double($y) / $units}]"
}
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

# PINS
# As in release 1.2's slice, whose pins its floorplan placed.
copy_released_pins $released_pins

# CHECKS
require_legal_macros
require_constrained 2_floorplan $asynchronous_inputs

# ABSTRACT
# The top floorplans against this outline and these pins; the grid and finish stages
# write it again with the supply pins and the routed layers.
write_abstract_lef -bloat_occupied_layers [block_build]/$block_top.lef

save_stage 2_floorplan
