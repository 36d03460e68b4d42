source [file dirname [info script]]/setup.tcl
open_top_stage 5_clock 1

set block [ord::get_db_block]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [report_file 6_route.congestion.rpt]

# REPAIR
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# SLICE ANTENNAS
# The router cannot see the gates behind a slice's pins, nor the length of wire
# inside a slice that reaches a gate of the top. A diode goes beside every slice
# input, in the strip that placement kept free for it, and beside every gate that a
# slice output drives. Stacked at the pins' own heights among placed cells, the
# input diodes were spread up to 140 um along the slice's edge, too far to guard
# the wire at the pin, and the legalizer moved some out of their free strips too,
# so they are fixed where they go.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
proc place_diode {net x y} {
  set name antenna_slice_$::diodes
  set diode [odb::dbInst_create $::block $::diode_master $name]
  if {[dict exists $::row_orient $y]} {
    $diode setOrient [dict get $::row_orient $y]
  }
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diodes
  return $diode
}
global_route -start_incremental
lassign [slice_input_diodes] diode_sites diode_strips
set kept 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $diode_strips} {
    odb::dbBlockage_destroy $blockage
    incr kept
  }
}
if {$kept != [llength $diode_strips]} {
  flow_fail "placement kept $kept of [llength $diode_strips] diode strips free"
}
set input_diodes {}
foreach site $diode_sites {
  lassign $site slice pin x y
  set iterm [$slice findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set diode [place_diode $net $x $y]
  $diode setPlacementStatus FIRM
  lappend input_diodes [list $diode $iterm]
}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne $slice_cell} continue
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      set box [[$load getInst] getBBox]
      place_diode $net [$box xMax] [$box yMin]
    }
  }
}
puts "antennas: $diodes diodes at the slices, [llength $input_diodes] at their inputs"
detailed_placement
set farthest 0
foreach entry $input_diodes {
  lassign $entry diode iterm
  if {[[$diode findITerm A] getNet] ne [$iterm getNet]} {
    flow_fail "[$diode getName] no longer shares its net with [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set box [$diode getBBox]
  set pin [$iterm getBBox]
  set distance [expr {abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2
    + abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2}]
  set farthest [expr {max($farthest, $distance)}]
}
set farthest [expr {double($farthest) / [dbu 1.0]}]
puts [format "antennas: the farthest slice-input diode is %.1f um from its pin" $farthest]
if {$farthest > $antenna_reach} {
  flow_fail [format "a slice-input diode lies %.1f um from its pin, over %.1f um" $farthest $antenna_reach]
}
global_route -end_incremental

# ANTENNA REPAIR
repair_antennas -ratio_margin $antenna_margin

# FILL
# Fill cells alone go in before the detailed route; decap cells break the kit's Metal1 rules.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc [report_file 6_route.drc.rpt]
check_antennas -report_file [report_file 6_route.antenna.rpt]

# EXTRACTED ROUND
# The long bank clock branches come out faster on their routes than estimated,
# hold into the banks is tight at the slow corner, and sign-off times slew at
# maximum RC. All three are judged once more on extracted parasitics.
require_constrained 6_route $asynchronous_inputs
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef [block_build]/6_route.spef
read_spef [block_build]/6_route.spef
remove_fillers
global_route -start_incremental
tune_bank_branches routed none 0
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# SHIFT MODE HOLD
# In shift mode every domain runs on scan_clk through its own tree, so chain hops
# and the bridge's crossings between the early clk_ring tree and the late clk_core
# tree need hold repair that the functional constraints never ask for. The
# session's constraints are replaced by the shift mode's for this step alone.
set_mode shift
read_constraints $shift_constraints
set_propagated_clock [all_clocks]
# The slices' scan_clk tree is balanced against the top's registers on the
# extracted wires.
tune_scan_clock routed none
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc [report_file 6_route.drc.rpt]
check_antennas -report_file [report_file 6_route.antenna.rpt]

# CHECKS
require_legal_macros
require_supplies

save_stage 6_route
