# Revision C of the slice: revision B's settings with the constraints of the
# 7.5 ns grade. The plan, section Revision C, derives what changes.
source [file dirname [info script]]/../rsw_slice_revb/setup.tcl

# DESIGN
set block_constraints {constraints/rsw_slice_revc.func.sdc}

# MODES
set mode_constraints {
  func    constraints/rsw_slice_revc.func.sdc
  shift   constraints/rsw_slice.shift.sdc
  capture constraints/rsw_slice_revb.capture.sdc
}
