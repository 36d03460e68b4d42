# The power grid of revision B is that of the released slice.
source [file dirname [info script]]/../rsw_slice/pdn.tcl
