# Revision B1 of the slice: revision B's settings, and the layers of the metal-only
# change that the plan (Revision B1, Masks) derives.
source [file dirname [info script]]/../rsw_slice_revb/setup.tcl
source [file dirname [info script]]/../revb1/eco.tcl

# CHANGE
set eco_start $env(ECO_START)
set eco_layers {Metal1 Metal2 Metal3}
set eco_held_layers {Metal4 Metal5 TopMetal1 TopMetal2}
# Bit 0 of Q leaves its stage 4 register on a net with one Metal4 segment, and its
# loads move, so that segment goes. The stage's test names none here, to see the
# hold fail.
set eco_released_nets [list {u_fir.s4_q\[0\]}]
if {[info exists env(ECO_RELEASED_NETS)]} {
  set eco_released_nets $env(ECO_RELEASED_NETS)
}
set eco_folder [block_build]/eco

proc read_libraries {} {
  read_kit $::block_macros
}

# Registers that take the limited bit 0, whose paths the record compares
set eco_endpoints {u_out_fifo.g_entry*.value[8]$_DFF_P_/D u_out_fifo.g_entry*.value[0]$_DFF_P_/D}
