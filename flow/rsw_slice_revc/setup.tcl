# Revision C of the slice: revision B's settings with the constraints of the
# 7.5 ns grade. The plan, section Revision C, derives what changes.
source [file dirname [info script]]/../rsw_slice_revb/setup.tcl
source [file dirname [info script]]/../revc/spares.tcl

# DESIGN
set block_constraints {constraints/rsw_slice_revc.func.sdc}

# MODES
set mode_constraints {
  func    constraints/rsw_slice_revc.func.sdc
  shift   constraints/rsw_slice.shift.sdc
  capture constraints/rsw_slice_revb.capture.sdc
}

# PORT BUFFERS
set strong_outputs {fetch_req_* pool_*}
set output_port_buffer sg13g2_buf_4

# CLOCK GATES
set clock_gate sg13g2_slgcp_1
set clock_gate_enable GATE
set enable_buffer sg13g2_buf_2

# FLOORPLAN
set released_outline [file dirname [block_build]]/rsw_slice_revb1/7_finish.def
