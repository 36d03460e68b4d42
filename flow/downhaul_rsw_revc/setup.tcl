# Revision C of the top: revision B's settings with the constraints of the 7.5 ns
# grade, in release 2.1's outline and pins. The slice views are given by
# SLICE_VIEWS. The plan, section Revision C, derives what changes.
source [file dirname [info script]]/../downhaul_rsw_revb/setup.tcl

# DESIGN
set block_constraints {constraints/downhaul_rsw_revc.func.sdc}
set shift_constraints {constraints/downhaul_rsw.shift.sdc}

# FLOORPLAN
set released_pins [file dirname [block_build]]/downhaul_rsw_revb1/7_finish.def

# MODES
set mode_constraints {
  func    constraints/downhaul_rsw_revc.func.sdc
  shift   constraints/downhaul_rsw.shift.sdc
  capture constraints/downhaul_rsw.capture.sdc
}
