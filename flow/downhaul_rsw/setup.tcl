source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/scan.tcl

# DESIGN
set block_top downhaul_rsw
set block_macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
set block_constraints {constraints/downhaul_rsw.func.sdc}
set block_netlist [block_build]/synth/downhaul_rsw.v
# The resets and the slices' reset pins are bounded by set_max_delay alone.
set asynchronous_inputs {rst_core_n rst_adc_n rst_ring_n
  u_slice0/rst_core_n u_slice1/rst_core_n u_slice2/rst_core_n u_slice3/rst_core_n}

# SLICE VIEWS
# The slice's abstract and timing views come from its own build. Without the
# Liberty views the slices are black boxes to the timer.
set slice_cell rsw_slice
set slice_views [expr {[info exists env(SLICE_VIEWS)] ? $env(SLICE_VIEWS) : "[file dirname [block_build]]/rsw_slice"}]
set slice_lef $slice_views/rsw_slice.lef
set slice_lib(slow) $slice_views/rsw_slice_slow.lib
set slice_lib(fast) $slice_views/rsw_slice_fast.lib

# FLOORPLAN
set die_margin 20.0              ;# between the die edge and the core
set middle_column 250.0          ;# arbiter, crossbar, bridge and clock roots
set slice_channel 40.0           ;# between stacked slices, at most 40 um
set bank_channel 70.0            ;# between the two banks of a band
set ring_bank RM_IHPSG13_2P_512x32_c2_bm_bist
set bands {l1 l2 l5 e6}          ;# north to south
set macro_halo_x 10.0
set macro_halo_y 4.0             ;# keeps most of the bank channel in rows
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set ring_node_height 250.0       ;# region of the register-ring node at the north end
set pool_pin_window 200.0        ;# pool link pins lie within this span beside their slice
set signal_layers Metal2-TopMetal1

# SCAN
set scan_enable scan_en
set lockup_latch sg13g2_dllrq_1
set tie_high sg13g2_tiehi
set synchronizer_first_stage {*.stage1$*}

# POWER GRID
set rail_width 0.44
set column_strap_width 2.2       ;# TopMetal1, west and middle columns only
set column_strap_pitch 50.4
set column_strap_spacing 4.0     ;# between the VDD and VSS strap of a pair
set top_strap_width 5.0          ;# TopMetal2, whole die
set top_strap_pitch 50.4
set top_strap_offset 16.0
set bank_strap_width 2.0         ;# Metal5, across the banks' Metal4 supply pins
set bank_strap_pitch 16.0
set bank_strap_offset 4.0

# PLACEMENT
set place_density 0.55

# CLOCK TREE
set clock_cluster 8              ;# the kit's fanout limit binds the tree's leaves too
set clock_max_skew 0.4
set hold_margin 0.1              ;# the SRAM data and address pins need it at the slow corner

# ROUTING
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# The slice abstract goes in behind the kit, and its Liberty views on both
# corners when the slice build has them.
proc read_slice_views {} {
  if {![file exists $::slice_lef]} {
    flow_fail "no slice abstract at $::slice_lef"
  }
  read_lef $::slice_lef
  foreach corner {slow fast} {
    if {[file exists $::slice_lib($corner)]} {
      read_liberty -corner $corner $::slice_lib($corner)
    } else {
      puts "slice: no $corner timing view, the slices are black boxes to the timer"
    }
  }
}

proc open_top_stage {previous {tree 0}} {
  read_kit $::block_macros
  read_slice_views
  read_db [block_build]/$previous.odb
  set_kit_rc
  if {$tree} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
  }
  read_constraints $::block_constraints
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
}
