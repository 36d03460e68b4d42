source [file dirname [info script]]/setup.tcl

# MODE
# Each mode's timing is read in a session that loads that mode's constraints alone.
set mode $env(STAGE_MODE)
set block_constraints [list [dict get $mode_constraints $mode]]
open_stage 7_finish 1
read_spef [block_build]/7_finish.spef

# REPORTS
# The stage fails on a negative worst slack, so that a mode that a later hold
# stage undid is seen here.
report_timing_summary 7_finish.$mode
foreach {kind file} {max wns min hold} {
  set channel [open [report_file 7_finish.$mode.$file.txt]]
  set found [regexp "worst slack $kind (-?\[0-9.\]+)" [read $channel] -> slack]
  close $channel
  if {!$found} {
    flow_fail "no worst $kind slack in [report_file 7_finish.$mode.$file.txt]"
  }
  if {$slack < 0} {
    flow_fail "$mode: worst $kind slack $slack ns"
  }
}
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -digits 3 > [report_file 7_finish.$mode.hold_$corner.txt]
  report_checks -path_delay max -corner $corner -digits 3 > [report_file 7_finish.$mode.setup_$corner.txt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 7_finish.$mode.electrical.txt]
