source scripts/read_design.tcl

# FUNCTIONAL DOMAINS
# Read with the functional constraints. Each register, memory and clock gate is
# listed once for every functional clock at its clock pins, so a two-port ring
# bank takes two rows.
set instances [dict create]
set cells [dict create]
foreach clock {clk_core clk_adc clk_ring} {
  if {![llength [get_clocks -quiet $clock]]} {
    check_fail "no clock $clock in [setting CHECK_SDC]"
  }
  set top 0
  foreach cell [all_registers -clock $clock] {
    set name [get_full_name $cell]
    dict lappend instances $name $clock
    dict set cells $name $cell
    if {![string match u_slice*/* $name]} {
      incr top
    }
  }
  if {$top == 0} {
    check_fail "no top register on $clock"
  }
}

foreach gate [get_cells -hierarchical -filter is_clock_gate] {
  set name [get_full_name $gate]
  set clocks {}
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin is_clock]} {
      lappend clocks {*}[lmap clock [get_property $pin clocks] {get_full_name $clock}]
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    check_fail "clock gate $name has clocks {$clocks}"
  }
  dict set instances $name $clocks
  dict set cells $name $gate
}

# TABLE
set out [setting CHECK_OUT]
set table [file join $out register_domains.tsv]
set channel [open $table w]
puts $channel "instance\tpart\tkind\tdomain"
set count [dict create]
dict for {name clocks} $instances {
  set part top
  regexp {^(u_slice[0-9]+)/} $name -> part
  set library_cell [get_property [dict get $cells $name] liberty_cell]
  if {[get_property $library_cell is_memory]} {
    set kind memory
  } elseif {[get_property $library_cell is_clock_gate]} {
    set kind gate
  } else {
    set kind register
  }
  if {[llength $clocks] > 1 && $kind ne "memory"} {
    check_fail "$name is on several clocks ($clocks)"
  }
  foreach clock $clocks {
    puts $channel "$name\t$part\t$kind\t$clock"
    dict incr count "$part $kind $clock"
  }
}
close $channel

foreach key [lsort [dict keys $count]] {
  puts [format "%-36s %6d" $key [dict get $count $key]]
}
puts "register_domains: wrote $table"
