# Setup and hold slack at the registers that the change reaches, at each corner
proc report_eco_paths {file} {
  set pins [get_pins $::eco_endpoints]
  set channel [open $file w]
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -to $pins -path_delay $delay -corner $corner] 0]
      puts $channel [format "%s %s %.3f %s" $corner $kind [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $channel
}
