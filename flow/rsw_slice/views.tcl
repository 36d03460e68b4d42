source [file dirname [info script]]/setup.tcl

# DESIGN
set corner $env(VIEW_CORNER)
read_kit $block_macros [list $corner]
read_db [block_build]/7_finish.odb
set_kit_rc
read_spef [block_build]/7_finish.spef

# CONSTRAINTS
# The views are written from the constraints without their driving cells, which the
# timing model would otherwise count into every arc at the top.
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

# VIEWS
write_timing_model -library_name ${block_top}_$corner [block_build]/${block_top}_$corner.lib
