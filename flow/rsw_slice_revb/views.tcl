source [file dirname [info script]]/setup.tcl

# DESIGN
set corner $env(VIEW_CORNER)
set mode $env(VIEW_MODE)
read_kit $block_macros [list $corner]
read_db [block_build]/7_finish.odb
set_kit_rc
read_spef [block_build]/7_finish.spef

# CONSTRAINTS
# Each mode's view is written in a session of its own from that mode's constraints,
# and the three are merged afterwards, so that the top can time every mode through
# the slice. The driving cells are left out, since the timing model would otherwise count
# them into every arc at the top.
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

# VIEWS
write_timing_model -library_name ${block_top}_$corner [block_build]/views/${block_top}_${mode}_$corner.lib
