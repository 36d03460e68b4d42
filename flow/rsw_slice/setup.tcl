source [file dirname [info script]]/../lib/stage.tcl
source [file dirname [info script]]/../lib/scan.tcl

# DESIGN
set block_top rsw_slice
set block_macros {RM_IHPSG13_1P_64x64_c2_bm_bist}
set block_constraints {constraints/rsw_slice.func.sdc}
set block_netlist [block_build]/synth/rsw_slice.v
set asynchronous_inputs {rst_core_n}

# FLOORPLAN
set target_utilization 0.53      ;# cell and macro area over core area
set aspect_ratio 1.5             ;# core width over height
set core_margin_x 7.68           ;# sixteen sites between die and core
set core_margin_y 7.56           ;# two rows
set coefficient_bank RM_IHPSG13_1P_64x64_c2_bm_bist
set bank_halo 10.0
set pool_pin_window 120.0        ;# pool link pins lie within this span around mid-height
set pin_layer Metal3
set signal_layers Metal2-Metal5

# SCAN
set scan_enable scan_en
set scan_chains 2
set synchronizer_first_stage {*.stage1$*}

# POWER GRID
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 50.16
set strap_offset 10.0
set bank_strap_width 2.0
set bank_strap_pitch 16.0
set bank_strap_offset 4.0

# PLACEMENT
set place_density 0.62
set reset_synchronizer_pins {u_reset_sync.stage*/RESET_B}
set reset_delay_cell sg13g2_dlygate4sd1_1

# CLOCK TREE
set clock_cluster 8              ;# the kit's fanout limit binds the tree's leaves too
set clock_max_skew 0.3
set hold_margin 0.1              ;# the SRAM data and address pins need it at the slow corner
set bank_clock_pin A_CLK
set bank_clock_offset -0.3       ;# from the mean register arrival, for the coefficient read into S2
set bank_clock_buffer sg13g2_buf_4
set bank_clock_buffer_delay 0.2  ;# buffer and its wire at the slow corner, to rank the taps
set bank_clock_reach 600.0       ;# farthest tree driver, in um, that may feed a bank's buffer
set bank_clock_trials 10

# ROUTING
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10            ;# percent below the kit's ratios
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
