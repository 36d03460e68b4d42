source scripts/read_design.tcl

set corner [setting CHECK_CORNER]
set out [setting CHECK_OUT]

# FUNCTIONAL DOMAINS
# Written by register_domains.tcl from a session with the functional constraints,
# since in capture mode every register is on scan_clk.
set table [require_file [setting CAPTURE_DOMAINS]]
set channel [open $table]
set domains [dict create]
set kinds [dict create]
set slices {}
if {[gets $channel] ne "instance\tpart\tkind\tdomain"} {
  check_fail "$table has no header"
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    check_fail "unparsed line in $table: $line"
  }
  lassign $fields name part kind clock
  dict lappend domains $name $clock
  dict set kinds $name $kind
  if {$part ne "top"} {
    lappend slices $part
  }
}
close $channel
set slices [lsort -unique $slices]
if {![dict size $domains] || ![llength $slices]} {
  check_fail "no top and slice registers in $table"
}

# Spare flip-flops have their clock tied low and belong to no domain.
proc spare {instance} {
  regexp {(^|/)spare_[^/]*$} $instance
}

proc split_pin {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
    return {}
  }
  return [list $instance $pin]
}

proc part_of {instance} {
  if {[regexp {^(u_slice[0-9]+)/} $instance -> part]} {
    return $part
  }
  return top
}

proc kind_of {instance} {
  if {![dict exists $::kinds $instance]} {
    check_fail "$instance has no functional domain in $::table"
  }
  return [dict get $::kinds $instance]
}

proc domain_of {instance} {
  kind_of $instance
  return [dict get $::domains $instance]
}

proc bank_side {pin} {
  if {![regexp {^([AB])_} $pin -> side]} {
    check_fail "ring bank pin $pin is on neither port"
  }
  return $side
}

proc port_group {port} {
  foreach pattern {adc_* pool*_ready reg_ring_in_* scan_in* pool* reg_ring_out_* scan_out*} {
    if {[string match $pattern $port]} {
      return $pattern
    }
  }
  return $port
}

# PATH CLASSES
# A class is returned with its rank, which orders the table. The first rule that
# matches decides, so a path from a port into a slice counts as a port path.
proc path_class {start end} {
  set start_pin [split_pin $start]
  set end_pin [split_pin $end]
  if {![llength $start_pin]} {
    if {$start eq "scan_en"} {
      return {5 scan_en}
    }
    if {[string match rst_* $start]} {
      return [list 6 "reset $start"]
    }
    return [list 7 "inputs [port_group $start]"]
  }
  if {![llength $end_pin]} {
    return [list 7 "outputs [port_group $end]"]
  }
  lassign $start_pin start_instance start_name
  lassign $end_pin end_instance end_name
  set start_part [part_of $start_instance]
  set end_part [part_of $end_instance]

  if {$end_part eq "top" && [kind_of $end_instance] eq "memory"} {
    return [list 2 "ring banks [bank_side $end_name] in"]
  }
  if {$start_part eq "top" && [kind_of $start_instance] eq "memory"} {
    return [list 2 "ring banks [bank_side $start_name] out"]
  }

  if {$start_part eq "top" && $end_part eq "top"} {
    set start_domain [domain_of $start_instance]
    set end_domain [domain_of $end_instance]
    if {$start_domain eq $end_domain} {
      return [list 4 "within $start_domain"]
    }
    set hop [expr {$end_name eq "SCD" || [string match scan_lockup_* $end_instance] ? "scan" : "data"}]
    return [list 1 "$start_domain to $end_domain $hop"]
  }
  if {$start_part eq $end_part} {
    return [list 3 "inside $start_part"]
  }
  return [list 3 "$start_part to $end_part"]
}

# WORST PATH TO EVERY ENDPOINT
set path_limit 1000000
set ranks [dict create]
foreach {delay check} {min hold max setup} {
  set worst($check) [dict create]
  set endpoints($check) [dict create]
  set paths [find_timing_paths -path_delay $delay -group_path_count $path_limit -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $paths]} {
    check_fail "no $check path in capture mode at $corner"
  }
  if {[llength $paths] >= $path_limit} {
    check_fail "$check paths reach the limit of $path_limit"
  }
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      check_fail "no $check slack at [get_full_name $end]"
    }
    lassign [path_class [get_full_name $start] [get_full_name $end]] rank class
    dict set ranks $class $rank
    dict incr endpoints($check) $class
    if {![dict exists $worst($check) $class] || $slack < [lindex [dict get $worst($check) $class] 0]} {
      dict set worst($check) $class [list $slack $start $end]
    }
  }
  puts "$check: [llength $paths] endpoints in [dict size $worst($check)] classes"
}

# CLASS TABLE
proc worst_field {check class column} {
  if {![dict exists $::worst($check) $class]} {
    return "-"
  }
  lassign [dict get $::worst($check) $class] slack start end
  return [lindex [list [format %.3f $slack] [get_full_name $start] [get_full_name $end]] $column]
}

set classes [lsort -command {apply {{a b} {
  set order [expr {[dict get $::ranks $a] - [dict get $::ranks $b]}]
  expr {$order != 0 ? $order : [string compare $a $b]}
}}} [dict keys $ranks]]
set channel [open [file join $out capture.$corner.classes.tsv] w]
puts $channel "class\thold endpoints\thold\tstart\tend\tsetup endpoints\tsetup\tstart\tend"
foreach class $classes {
  set row [list $class]
  foreach check {hold setup} {
    set count [expr {[dict exists $endpoints($check) $class] ? [dict get $endpoints($check) $class] : 0}]
    lappend row $count [worst_field $check $class 0] [worst_field $check $class 1] [worst_field $check $class 2]
  }
  puts $channel [join $row \t]
}
close $channel

# WORST PATHS
proc report_path {report title delay start end} {
  set channel [open $report a]
  puts $channel "\n$title\n"
  close $channel
  if {[llength [split_pin [get_full_name $start]]]} {
    set from [list -from [get_cells -of_objects $start] -through $start]
  } else {
    set from [list -from $start]
  }
  report_checks {*}$from -to $end -path_delay $delay -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3 >> $report
}

foreach {delay check} {min hold max setup} {
  set report [file join $out capture.$corner.$check.txt]
  close [open $report w]
  foreach class $classes {
    if {[dict exists $worst($check) $class]} {
      lassign [dict get $worst($check) $class] slack start end
      report_path $report "CLASS $class" $delay $start $end
    }
  }
}

# SLICE PINS
# The worst path between the top's registers and each slice, beside the table
# above, where a path out of a slice shows only when it is the worst one to its
# top endpoint. Ports, scan_en and resets are left to their own classes.
set top_cells {}
foreach cell [concat [all_registers] [get_cells -hierarchical -filter is_clock_gate]] {
  if {[part_of [get_full_name $cell]] eq "top" && ![spare [get_full_name $cell]]} {
    lappend top_cells $cell
  }
}
set missing 0
set channel [open [file join $out capture.$corner.slice_pins.tsv] w]
puts $channel "slice\tdirection\thold\tstart\tend\tsetup\tstart\tend"
foreach slice $slices {
  foreach {direction pin_direction} {"top to slice" input "slice to top" output} {
    set pins [get_pins $slice/* -filter "direction == $pin_direction"]
    if {$pin_direction eq "input"} {
      set route [list -from $top_cells -through $pins]
    } else {
      set route [list -through $pins -to $top_cells]
    }
    set row [list $slice $direction]
    foreach {delay check} {min hold max setup} {
      set paths [find_timing_paths {*}$route -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        puts "no $check path $direction, $slice"
        lappend row - - -
        incr missing
        continue
      }
      set path [lindex $paths 0]
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      lappend row [format %.3f [get_property $path slack]] [get_full_name $start] [get_full_name $end]
      report_path [file join $out capture.$corner.$check.txt] "SLICE PINS $slice $direction" $delay $start $end
    }
    puts $channel [join $row \t]
  }
}
close $channel

# EXPECTED CLASSES
# Each of these holds paths in a working capture mode, so an empty one means that
# the constraints or the domain table do not describe the design.
set expected {scan_en}
foreach port {rst_core_n rst_adc_n rst_ring_n} {
  lappend expected "reset $port"
}
foreach pair {{clk_adc clk_core} {clk_core clk_adc} {clk_ring clk_core} {clk_core clk_ring}} {
  lappend expected "[join $pair " to "] scan"
}
foreach pair {{clk_adc clk_core} {clk_ring clk_core} {clk_core clk_ring}} {
  lappend expected "[join $pair " to "] data"
}
lappend expected "ring banks A in" "ring banks B in" "ring banks B out"
foreach slice $slices {
  lappend expected "top to $slice" "inside $slice"
}
foreach class $expected {
  foreach check {hold setup} {
    if {![dict exists $worst($check) $class]} {
      puts "no $check path in class $class"
      incr missing
    }
  }
}

# INSERTION
# Late rising arrival of scan_clk at every register clock pin, by functional
# domain at the top and by slice, beside the arrival at each domain's clock mux
# output and at each slice's scan_clk pin.
set arrivals [dict create]
proc add_arrival {group pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    check_fail "no scan_clk arrival at [get_full_name $pin]"
  }
  dict lappend ::arrivals $group $arrival
}

# The layout clones a clock mux where its tree splits, as clone_N_u_core_clock_mux_u_cell.
foreach clock {clk_core clk_adc clk_ring} {
  set name [regsub {^clk_} $clock {}]
  set muxes [get_cells -quiet *u_${name}_clock_mux?u_cell]
  if {![llength $muxes]} {
    check_fail "no clock mux u_${name}_clock_mux.u_cell"
  }
  foreach mux $muxes {
    add_arrival "$clock mux outputs" [get_pins -of_objects $mux -filter "direction == output"]
  }
  dict set arrivals "$clock registers" {}
}
dict set arrivals "ring banks A_CLK" {}
dict set arrivals "ring banks B_CLK" {}
foreach slice $slices {
  add_arrival "$slice scan_clk pin" [get_pins $slice/scan_clk]
  dict set arrivals "$slice registers" {}
  dict set arrivals "$slice memories" {}
}

set spares 0
foreach pin [all_registers -clock_pins] {
  lassign [split_pin [get_full_name $pin]] instance pin_name
  if {[spare $instance]} {
    incr spares
    continue
  }
  set part [part_of $instance]
  set kind [kind_of $instance]
  if {$part eq "top" && $kind eq "memory"} {
    if {$pin_name ni {A_CLK B_CLK}} continue
    add_arrival "ring banks $pin_name" $pin
  } elseif {$part eq "top"} {
    add_arrival "[domain_of $instance] registers" $pin
  } elseif {$kind eq "memory"} {
    add_arrival "$part memories" $pin
  } else {
    add_arrival "$part registers" $pin
  }
}

puts "capture_paths $corner: $spares spare instances left out"

set channel [open [file join $out capture.$corner.insertion.tsv] w]
puts $channel "group\tpins\tmin\tmean\tmax"
dict for {group values} $arrivals {
  if {![llength $values]} {
    check_fail "no clock pin in group $group"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $channel [format "%s\t%d\t%.3f\t%.3f\t%.3f" $group [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}
close $channel

if {$missing} {
  puts "capture_paths $corner: FAIL"
  exit 1
}
puts "capture_paths $corner: PASS"
