# Revision B of the slice: the released slice's settings, with spare cells, shared
# tie cells, a buffer on every input port and hold closed in every mode. The plan,
# section Revision B, derives the values below.
source [file dirname [info script]]/../rsw_slice/setup.tcl
source [file dirname [info script]]/../revb/spares.tcl
source [file dirname [info script]]/../revb/pins.tcl

# FLOORPLAN
set released_pins [file dirname [block_build]]/rsw_slice/2_floorplan.def

# MODES
# Each mode's constraints, for the stage that repairs hold in one mode at a time on
# the routed design and for the reports and views of each mode.
set mode_constraints {
  func    constraints/rsw_slice.func.sdc
  shift   constraints/rsw_slice.shift.sdc
  capture constraints/rsw_slice_revb.capture.sdc
}
set mode_hold_margin {func 0.1 shift 0.05 capture 0.05}

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis and inputs already split among
# repeaters; these get their buffers by hand.
set held_inputs {scan_en scan_mode}
set port_buffer sg13g2_buf_4
set clock_inputs {clk_core scan_clk}

# SPARE CELLS
set spare_reach 200.0            ;# every logic cell has a whole group within this, Manhattan
set spare_spread 30.0            ;# legalizing spreads a group's cells by up to this

# TIE CELLS
set tie_fanout 8                 ;# the kit's default_max_fanout, which sign-off applies
set tie_reaches {10 20 30 40 60 80 120}
set tie_reach 40.0               ;# tied pin to tie cell, after legalizing
set tie_placement 12.0           ;# a tie stands up to this far from its first pin, past a macro's halo
