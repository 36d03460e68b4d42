source scripts/read_design.tcl

# SLACK
set mode [setting CHECK_MODE]
set out [setting CHECK_OUT]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
foreach value [list $setup $hold $setup_total $hold_total] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    check_fail "no slack in $mode at $corner ($value): nothing is timed"
  }
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 > [file join $out $mode.$corner.setup.txt]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > [file join $out $mode.$corner.hold.txt]

# SLICE SCAN PINS
# The worst path into and out of the slices' scan pins, beside the hierarchical
# figures that sign-off reads from the slice's timing views.
set channel [open [file join $out $mode.$corner.slice_scan.tsv] w]
foreach {direction pins} {into scan_in* out_of scan_out*} {
  foreach kind {max min} {
    set paths [find_timing_paths -through [get_pins -hierarchical u_slice*/$pins] -path_delay $kind -sort_by_slack]
    if {![llength $paths]} {
      check_fail "no path $direction the slices' $pins pins in $mode at $corner"
    }
    set path [lindex $paths 0]
    puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%s" $mode $corner $direction $kind \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    report_checks -through [get_pins -hierarchical u_slice*/$pins] -path_delay $kind -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 3 > [file join $out $mode.$corner.slice_scan_${direction}_$kind.txt]
  }
}
close $channel

set channel [open [file join $out $mode.$corner.tsv] w]
puts $channel [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $mode $corner $setup $setup_total $hold $hold_total]
close $channel
puts [format "flat timing %s %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" \
  $mode $corner $setup $setup_total $hold $hold_total]
if {$setup < 0 || $hold < 0} {
  puts "flat_timing $mode $corner: FAIL"
  exit 1
}
puts "flat_timing $mode $corner: PASS"
