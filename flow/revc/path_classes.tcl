source $env(LEVEL_SETUP)
set stage $env(PATHS_STAGE)
set level $env(PATHS_LEVEL)
set tree [expr {$stage ne "4_place"}]
if {[llength [info commands open_top_stage]]} {
  open_top_stage $stage $tree
} else {
  open_stage $stage $tree
}
if {[file exists [block_build]/$stage.spef]} {
  read_spef [block_build]/$stage.spef
} elseif {[file exists [block_build]/${stage}_slow.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner [block_build]/${stage}_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

# OBJECTS BY NAME
# Flat names hold brackets and dots, so classes match them by regular expression.
set all_cells [get_cells *]
set all_ports [get_ports *]
proc class_objects {kind pattern} {
  set found {}
  switch $kind {
    any { return {} }
    port {
      foreach port $::all_ports {
        if {[regexp -- $pattern [get_full_name $port]]} { lappend found $port }
      }
    }
    cell {
      foreach cell $::all_cells {
        if {[regexp -- $pattern [get_full_name $cell]]} { lappend found $cell }
      }
    }
    pin {
      lassign [split [string map {:: \x01} $pattern] \x01] cell_pattern pin_pattern
      foreach cell $::all_cells {
        if {![regexp -- $cell_pattern [get_full_name $cell]]} continue
        foreach pin [get_pins -of_objects $cell] {
          if {[regexp -- $pin_pattern [get_property $pin lib_pin_name]]} { lappend found $pin }
        }
      }
    }
    default { flow_fail "unknown object kind $kind" }
  }
  if {![llength $found]} {
    flow_fail "no $kind matches $pattern"
  }
  return $found
}

proc worst_path {from to delay corner} {
  set arguments [list -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $from]} { lappend arguments -from $from }
  if {[llength $to]} { lappend arguments -to $to }
  set path ""
  foreach candidate [find_timing_paths {*}$arguments] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    return [list none - -]
  }
  list [format %.3f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# CLASSES
set table [open [report_file paths.$stage.tsv] w]
puts $table "class\tsetup_slow\thold_slow\thold_fast\tsetup_start\tsetup_end"
set classes [expr {[info exists env(PATHS_CLASSES)] ? $env(PATHS_CLASSES) : "flow/revc/path_classes.csv"}]
set channel [open $classes]
gets $channel
set read_classes 0
while {[gets $channel line] >= 0} {
  lassign [split $line ,] class_level class from_kind from to_kind to
  if {$class_level ne [regsub {_rev[a-z0-9]+$} $level ""]} continue
  incr read_classes
  set from_objects [class_objects $from_kind $from]
  set to_objects [class_objects $to_kind $to]
  lassign [worst_path $from_objects $to_objects max slow] setup start end
  set hold_slow [lindex [worst_path $from_objects $to_objects min slow] 0]
  set hold_fast [lindex [worst_path $from_objects $to_objects min fast] 0]
  puts $table [join [list $class $setup $hold_slow $hold_fast $start $end] \t]
}
close $channel
close $table
if {!$read_classes} {
  flow_fail "no class of $level in $classes"
}

# OTHER CLASSES
# Every endpoint under 5% of the period, grouped by start and end register with
# bit and copy indices folded.
set period [get_property [get_clocks clk_core] period]
set limit [expr {0.05 * $period}]
proc path_group {name} {
  regsub -all {\[\d+\]} $name {[*]} name
  regsub {(\$|_DFF|_SDFF|_DLL).*$} $name {} name
  regsub {/[A-Z_0-9]+$} $name {} name
  return $name
}
set groups [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit] {
  set key "[path_group [get_full_name [get_property $path startpoint]]] -> [path_group [get_full_name [get_property $path endpoint]]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
    dict set groups $key [list $slack [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 1] + 1 : 1}]]
  } else {
    dict set groups $key [list [lindex [dict get $groups $key] 0] [expr {[lindex [dict get $groups $key] 1] + 1}]]
  }
}
set table [open [report_file paths.$stage.other.tsv] w]
puts $table [format "# endpoints under %.3f ns of setup slack at slow, by start and end group" $limit]
foreach key [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::groups $a] 0] < [lindex [dict get $::groups $b] 0] ? -1 : 1}}}} [dict keys $groups]] {
  lassign [dict get $groups $key] slack count
  puts $table [format "%.3f\t%d\t%s" $slack $count $key]
}
close $table

# CLOCK ARRIVALS
report_clock_skew -setup > [report_file paths.$stage.skew.txt]

# BANK PAIRS
if {$tree && [llength [info commands report_bank_pairs]]} {
  if {[file exists [report_file 6_global.bank_offsets.csv]]} {
    read_bank_offsets [report_file 6_global.bank_offsets.csv]
  }
  report_bank_pairs [report_file bank_pairs.$stage.csv]
}

