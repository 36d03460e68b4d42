# Revision B1 of the top: revision B's settings on the revision B1 slice, and the
# layers of the metal-only change that the plan (Revision B1, Masks) derives.
source [file dirname [info script]]/../downhaul_rsw_revb/setup.tcl
source [file dirname [info script]]/../revb1/eco.tcl

# CHANGE
set eco_start $env(ECO_START)
set eco_layers {Metal1 Metal2 Metal3}
set eco_held_layers {Metal4 Metal5 TopMetal1 TopMetal2}
set eco_released_nets {}
set eco_folder [block_build]/eco

# Register that takes the identity's bit 0, whose paths the record compares
set eco_endpoints {u_top_regs.cfg_rdata[0]$_DFFE_PP0P_/D}

proc read_libraries {} {
  read_kit $::block_macros
  read_slice_views
}
