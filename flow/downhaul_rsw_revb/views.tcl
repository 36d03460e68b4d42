source [file dirname [info script]]/setup.tcl

# DESIGN
# One corner and mode a session, the slice's timing view of that corner included.
# VIEW_SLICE_LIBRARY names another view of the slice, such as its merge of every
# mode (rsw_slice_all_modes), read as NAME_CORNER.lib.
set corner $env(VIEW_CORNER)
set mode $env(VIEW_MODE)
set slice_library [expr {[info exists env(VIEW_SLICE_LIBRARY)] ? $env(VIEW_SLICE_LIBRARY) : $slice_cell}]
set slice_timing $slice_views/${slice_library}_$corner.lib
foreach file [list $slice_lef $slice_timing] {
  if {![file exists $file]} {
    flow_fail "no slice view at $file"
  }
}
read_kit $block_macros [list $corner]
read_lef $slice_lef
read_liberty -corner $corner $slice_timing
set stage [expr {[info exists env(VIEW_STAGE)] ? $env(VIEW_STAGE) : "7_finish"}]
read_db [block_build]/$stage.odb
set_kit_rc
read_spef [block_build]/$stage.spef

# CONSTRAINTS
# Each mode's view is written from that mode's constraints, and the modes are merged
# afterwards, so that the chip can time scan through the block. The driving
# cells are left out, since the timing model would otherwise count them into every
# arc at the chip level.
file mkdir [block_build]/views
set channel [open [dict get $mode_constraints $mode]]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell}]
close $channel
set view_constraints [block_build]/views/${block_top}.${mode}_$corner.sdc
set channel [open $view_constraints w]
puts $channel [join $lines \n]
close $channel
set ::clock_tree_built 1
read_constraints $view_constraints
set_propagated_clock [all_clocks]

# ABSTRACT
# The TopMetal2 straps are the top's supply pins. The abstract does not depend on
# the corner or mode, so only the slow functional session writes it.
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers [block_build]/$block_top.lef
  set channel [open [block_build]/$block_top.lef]
  set abstract [read $channel]
  close $channel
  foreach {net use} {VDD POWER VSS GROUND} {
    set pattern [format {PIN %s\s+DIRECTION [A-Z]+ ;\s+USE %s ;\s+PORT\s+LAYER TopMetal2 ;} $net $use]
    if {![regexp $pattern $abstract]} {
      flow_fail "the abstract has no $use pin $net on TopMetal2"
    }
  }
}

# TIMING MODEL
write_timing_model -library_name ${block_top}_$corner [block_build]/views/${block_top}_${mode}_$corner.lib
