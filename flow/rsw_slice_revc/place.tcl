source [file dirname [info script]]/setup.tcl
open_stage 3_pdn

# ROUTING LAYERS
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
scan_stitch $scan_chains $synchronizer_first_stage

# PORT BUFFERS
# Every input port drives one buffer and every output port is driven by one. The
# inputs under case analysis get theirs by hand, behind the chains, so that
# scan_en's buffer drives the enables of every chain.
buffer_ports -inputs -outputs
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach port $held_inputs {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [$bterm getBBox]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer \
    -location [list [expr {double([$box xMax]) / $units + 2.0}] [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
set_dont_touch [get_cells [lmap port $held_inputs { string cat $port _port_buffer* }]]
keep_port_buffers $clock_inputs $port_buffer

# OUTPUT PORT BUFFERS
# The request and pool outputs leave through their port buffers onto the top's
# long routes, and at 7.5 ns a single-drive buffer there costs about 0.3 ns.
set resized 0
foreach port [get_ports $strong_outputs] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      replace_cell [$iterm getInst] $output_port_buffer
      incr resized
    }
  }
}
puts "ports: $resized output port buffers resized to $output_port_buffer"

# RESET SYNCHRONIZER
# In shift mode the tester drives rst_core_n on scan_clk straight into the
# synchronizer's reset pins, which need removal time at the fast corner. The
# functional constraints bound the port by set_max_delay alone, so no repair sees
# that check, and a delay cell goes in front of those pins.
insert_buffer -buffer_cell $reset_delay_cell -load_pins [get_pins $reset_synchronizer_pins] \
  -buffer_name reset_delay -net_name reset_delay
set_dont_touch [get_cells reset_delay*]

# REPAIR
# scan_en is held by case analysis in the functional constraints, so its buffer tree
# has to be asked for.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# TIE CELLS
# repair_design has given most tied pins a tie cell of their own. The table gives
# the tie cells that each reach would take at the fanout limit. The pins are then
# shared out again, and each tie is placed in a free site beside its pins.
tie_reach_table $tie_fanout $tie_reaches [report_file 4_place.tie_reach.txt]
share_ties $tie_fanout $tie_reach $tie_placement

# SPARE CELLS
# Groups stand on a lattice over the legalized logic, with more groups where logic
# is still out of reach, and their cells go into free sites beside each anchor.
create_spare_groups [spare_anchors [expr {$spare_reach - $spare_spread}]] $tie_fanout
cover_spare_reach $spare_reach $tie_fanout
keep_spares
detailed_placement
global_connect
check_placement -verbose

# CHECKS
require_legal_macros
require_supplies
require_constrained 4_place [concat $asynchronous_inputs [spare_clock_pins]]

# REPORTS
estimate_parasitics -placement
report_timing_summary 4_place
report_ties [report_file 4_place.ties.txt] $tie_fanout $tie_reach
require_spare_reach $spare_reach [report_file 4_place.spares.txt]

write_verilog [block_build]/4_place.v
save_stage 4_place
