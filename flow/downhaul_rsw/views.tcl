source [file dirname [info script]]/setup.tcl

# DESIGN
# One corner a session, the slice's timing view of that corner included.
set corner $env(VIEW_CORNER)
set slice_timing $slice_views/${slice_cell}_$corner.lib
foreach file [list $slice_lef $slice_timing] {
  if {![file exists $file]} {
    flow_fail "no slice view at $file"
  }
}
read_kit $block_macros [list $corner]
read_lef $slice_lef
read_liberty -corner $corner $slice_timing
read_db [block_build]/7_finish.odb
set_kit_rc
read_spef [block_build]/7_finish.spef

# CONSTRAINTS
# The views are written from the constraints without their driving cells, which the
# timing model would otherwise count into every arc at the chip level.
file mkdir [block_build]/views
set view_constraints {}
foreach file $block_constraints {
  set channel [open $file]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell}]
  close $channel
  set copy [block_build]/views/[file tail $file]
  set channel [open $copy w]
  puts $channel [join $lines \n]
  close $channel
  lappend view_constraints $copy
}
set ::clock_tree_built 1
read_constraints $view_constraints
set_propagated_clock [all_clocks]

# ABSTRACT
# The TopMetal2 straps are the top's supply pins. The abstract does not depend on
# the corner, so only the slow session writes it.
if {$corner eq "slow"} {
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
write_timing_model -library_name ${block_top}_$corner [block_build]/${block_top}_$corner.lib
