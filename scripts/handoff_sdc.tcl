source scripts/handoff_read.tcl

# DESIGN
# Every corner of the hand-off is loaded, so that the register that the
# constraints pick as the reference for port budgets is the one nearest the mean
# clock arrival at all of them. A session of one corner may pick another register.
set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set corners [setting HANDOFF_SDC_CORNERS "slow typ fast"]
read_handoff_design $corners 1

# CONSTRAINTS
# Read as the flow reads them behind the clock tree.
# HANDOFF_CONSTRAINTS_<MODE> names a mode's constraints where they are not LEVEL.MODE.sdc.
set constraints [require_file [setting HANDOFF_CONSTRAINTS_[string toupper $mode] \
  [setting HANDOFF_CONSTRAINTS constraints/$level.$mode.sdc]]]
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [at_mean_arrival $name]
  if {[llength $reference] != 4} {
    handoff_fail "$name has no reference register: $reference"
  }
  set means [lmap corner $corners { format "%s %.4f ns" $corner [mean_clock_arrival $name $corner] }]
  puts "reference $name: [get_full_name [lindex $reference 3]] (mean arrival [join $means {, }])"
}

# HAND-OFF SDC
set output [setting HANDOFF_SDC_OUT]
write_sdc -no_timestamp $output

set channel [open $output]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_(input|output)_delay } $line] && ![string match {*-reference_pin *} $line]} {
    handoff_fail "a port delay without a reference register: $line"
  }
}
close $channel
puts "wrote $output from $constraints"
