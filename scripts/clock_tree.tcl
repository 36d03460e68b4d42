source scripts/read_design.tcl

proc read_table {file columns} {
  set rows {}
  set channel [open [require_file $file]]
  set header [split [string trim [gets $channel]] ,]
  if {$header ne $columns} {
    check_fail "$file has columns $header, expected $columns"
  }
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    set fields [split $line ,]
    if {[llength $fields] != [llength $columns]} {
      check_fail "unparsed line in $file: $line"
    }
    lappend rows $fields
  }
  close $channel
  return $rows
}

proc number {value file} {
  if {![string is double -strict $value]} {
    check_fail "$value in $file is not a number"
  }
  return $value
}

# TARGETS
set level [setting CHECK_LEVEL]
set targets_file [setting CHECK_TARGETS scripts/clock_targets.csv]
set schedule_file [setting CHECK_SCHEDULE scripts/skew_schedule.csv]
set limits [dict create]
foreach row [read_table $targets_file {level clock insertion_ns skew_ns schedule_ns}] {
  lassign $row row_level clock insertion skew tolerance
  if {$row_level ne $level} continue
  dict set limits $clock [list [number $insertion $targets_file] [number $skew $targets_file] [number $tolerance $targets_file]]
}
set schedule {}
foreach row [read_table $schedule_file {level clock pins offset_ns reason}] {
  lassign $row row_level clock pattern offset
  if {$row_level ne $level} continue
  lappend schedule [list $clock $pattern [number $offset $schedule_file]]
}

# ARRIVALS
# Each clock pin is taken at its late rising arrival, so that insertion, skew and
# offsets are read from one set of figures. A pin belongs to the level or block
# copy that holds its instance. Spare flip-flops have their clock tied low and are
# left out.
set registers [dict create]
set scheduled [dict create]
set failures {}
set spares 0
foreach pin [all_registers -clock_pins] {
  set instance [get_property $pin instance]
  if {[regexp {(^|/)spare_[^/]*$} [get_full_name $instance]]} {
    incr spares
    continue
  }
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} {
    lappend failures "$name has clocks {$clocks}"
    continue
  }
  set clock [lindex $clocks 0]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend failures "$name has no arrival ($arrival)"
    continue
  }
  set owner [expr {[regexp {^(.*)/[^/]*$} [get_full_name $instance] -> parent] ? $parent : "top"}]
  set record [list $name $arrival $owner]
  set entry [lsearch -exact [lmap item $schedule {
    expr {[lindex $item 0] eq $clock && [string match [lindex $item 1] $name]}
  }] 1]
  if {$entry >= 0} {
    dict lappend scheduled $entry $record
    continue
  }
  if {[get_name [get_property [get_property $instance liberty_cell] library]] ne $cell_library} {
    lappend failures "$name is a macro or block clock pin outside the skew schedule"
    continue
  }
  dict lappend registers $clock $record
}

puts "clock_tree $level: $spares spare instances left out"

# Planned offsets are printed to two decimals, or three where the schedule gives them.
proc offset_text {value} {
  format [expr {abs($value * 100 - round($value * 100)) < 1e-6 ? "%+.2f" : "%+.3f"}] $value
}

proc spread {pins} {
  set sorted [lsort -real -index 1 $pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [lindex $pin 1]}]
  }
  list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $pins]}]
}

# RESULTS
set out [setting CHECK_OUT]
set source [open [file join $out clock_tree.source] w]
puts $source [expr {$database ne "none" ? $database : [setting CHECK_NETLISTS]}]
puts $source $parasitics
close $source
set table [open [file join $out clock_tree.tsv] w]
puts $table [join {level clock group pins earliest_ns latest_ns mean_ns planned_offset_ns planned_ns
  routed_offset_ns worst_error_ns} \t]

# INSERTION AND SKEW
# Both count over every register of a clock at this level, block copies included.
set means [dict create]
dict for {clock pins} $registers {
  if {![dict exists $limits $clock]} {
    lappend failures "no limits for $clock in $targets_file"
    continue
  }
  lassign [dict get $limits $clock] insertion_limit skew_limit
  lassign [spread $pins] earliest latest mean
  set insertion [lindex $latest 1]
  dict for {entry group} $scheduled {
    if {[lindex $schedule $entry 0] eq $clock} {
      set insertion [expr {max($insertion, [lindex [spread $group] 1 1])}]
    }
  }
  set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  puts [format "%s registers: %d pins, %.3f to %.3f ns, mean %.3f ns" $clock [llength $pins] \
    [lindex $earliest 1] [lindex $latest 1] $mean]
  puts "  earliest [lindex $earliest 0]"
  puts "  latest [lindex $latest 0]"
  puts [format "%s insertion %.3f ns, limit %.2f" $clock $insertion $insertion_limit]
  puts [format "%s skew %.3f ns, limit %.2f" $clock $skew $skew_limit]
  if {$insertion > $insertion_limit} {
    lappend failures [format "%s insertion %.3f ns over %.2f" $clock $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.3f ns over %.2f" $clock $skew $skew_limit]
  }
  puts $table [format "%s\t%s\tregisters\t%d\t%.3f\t%.3f\t%.3f\t\t\t\t" $level $clock [llength $pins] \
    [lindex $earliest 1] [lindex $latest 1] $mean]

  set owners [dict create]
  foreach pin $pins {
    dict lappend owners [lindex $pin 2] $pin
  }
  dict for {owner group} $owners {
    lassign [spread $group] earliest latest mean
    dict set means "$clock $owner" $mean
    if {[dict size $owners] > 1} {
      puts $table [format "%s\t%s\tregisters in %s\t%d\t%.3f\t%.3f\t%.3f\t\t\t\t" $level $clock $owner \
        [llength $group] [lindex $earliest 1] [lindex $latest 1] $mean]
    }
  }
}
foreach clock [dict keys $limits] {
  if {![dict exists $registers $clock]} {
    lappend failures "no register is clocked by $clock"
  }
}

# SCHEDULED OFFSETS
# An offset counts from the mean arrival of the registers of the same clock that
# share the pin's level or block copy, which launch into and capture from it.
set entry -1
foreach item $schedule {
  incr entry
  lassign $item clock pattern planned
  if {![dict exists $scheduled $entry]} {
    lappend failures "schedule entry $pattern ($clock) matches no clock pin"
    continue
  }
  if {![dict exists $limits $clock]} continue
  set tolerance [lindex [dict get $limits $clock] 2]
  set group [dict get $scheduled $entry]
  set offsets {}
  set references 0.0
  set worst ""
  foreach pin $group {
    lassign $pin name arrival owner
    if {![dict exists $means "$clock $owner"]} {
      lappend failures "$name has no $clock registers in $owner to count its offset from"
      continue
    }
    set reference [dict get $means "$clock $owner"]
    set references [expr {$references + $reference}]
    lappend offsets [expr {$arrival - $reference}]
    set error [expr {$arrival - $reference - $planned}]
    if {$worst eq "" || abs($error) > abs([lindex $worst 1])} {
      set worst [list $name $error]
    }
  }
  if {$worst eq ""} continue
  lassign [spread $group] earliest latest average
  set offsets [lsort -real $offsets]
  puts [format "%s %s: %d pins, %.3f to %.3f ns, offset %+.3f to %+.3f ns, planned %s" $clock $pattern \
    [llength $group] [lindex $earliest 1] [lindex $latest 1] [lindex $offsets 0] [lindex $offsets end] \
    [offset_text $planned]]
  if {abs([lindex $worst 1]) > $tolerance} {
    lappend failures [format "%s is %+.3f ns from its planned offset, beyond %.3f" {*}$worst $tolerance]
  }
  set count [llength $offsets]
  puts $table [format "%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%s\t%.3f\t%.3f\t%.3f" $level $clock $pattern \
    [llength $group] [lindex $earliest 1] [lindex $latest 1] $average [string trimleft [offset_text $planned] +] \
    [expr {$references / $count + $planned}] \
    [expr {[tcl::mathop::+ {*}$offsets] / $count}] [lindex $worst 1]]
}
close $table

# VERDICT
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL: $failure"
  }
  puts "clock_tree $level: FAIL ([llength $failures] faults)"
  exit 1
}
puts "clock_tree $level: PASS"
