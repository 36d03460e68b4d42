# Revision B of the top: the released top's settings, with spare cells, shared tie
# cells and hold closed in every mode by the flow. The slice views are revision B's,
# given by SLICE_VIEWS. The plan, section Revision B, derives the values below.
source [file dirname [info script]]/../downhaul_rsw/setup.tcl
source [file dirname [info script]]/../revb/spares.tcl
source [file dirname [info script]]/../revb/pins.tcl

# FLOORPLAN
set released_pins [file dirname [block_build]]/downhaul_rsw_eco2/9_eco.def

# MODES
set mode_constraints {
  func    constraints/downhaul_rsw.func.sdc
  shift   constraints/downhaul_rsw.shift.sdc
  capture constraints/downhaul_rsw.capture.sdc
}
set mode_hold_margin {func 0.1 shift 0.05 capture 0.1}
# The slice views carry the arcs of every mode, so the pins that a mode holds are
# listed for the constraint check: scan_clk and scan_en in func, clk_core and
# scan_en in shift, clk_core in capture.
set mode_held_clock_pins {
  func    {u_slice*/scan_clk u_slice*/scan_en}
  shift   {u_slice*/clk_core u_slice*/scan_en}
  capture {u_slice*/clk_core}
}
set held_clock_pins [dict get $mode_held_clock_pins func]

# SPARE CELLS
set spare_reach 250.0            ;# every logic cell has a whole group within this, Manhattan
set spare_spread 30.0            ;# legalizing spreads a group's cells by up to this

# TIE CELLS
set tie_fanout 8                 ;# the kit's default_max_fanout, which sign-off applies
set tie_reaches {10 20 30 40 60 80 120}
set tie_reach 40.0               ;# tied pin to tie cell, after legalizing
set tie_placement 12.0           ;# a tie stands up to this far from its first pin, past a macro's halo
set tie_count_limit 410          ;# a fifth of release 1.2's 2,054
