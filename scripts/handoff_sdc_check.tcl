source scripts/handoff_read.tcl

set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set out [setting HANDOFF_CHECK_OUT]
set role [setting HANDOFF_ROLE]

# PROJECT CONSTRAINTS
# The reference: the project's own SDC with the sign-off command's SDC helper,
# read behind the tree in a session of every hand-off corner, as the hand-off SDC
# was written.
if {$role eq "project"} {
  set corners [setting HANDOFF_SDC_CORNERS "slow typ fast"]
  read_handoff_design $corners 1
  set ::clock_tree_built 1
  read_sdc [require_file [setting HANDOFF_CONSTRAINTS_[string toupper $mode] \
    [setting HANDOFF_CONSTRAINTS constraints/$level.$mode.sdc]]]
  set_propagated_clock [all_clocks]
  write_slacks $out/project.$mode.tsv $mode [setting HANDOFF_CHECK_CORNERS "slow typ fast"]
  puts "slacks of $level $mode with the project's constraints: $out/project.$mode.tsv"
  exit 0
}

if {$role ne "handoff"} {
  handoff_fail "no role $role"
}

# HAND-OFF CONSTRAINTS
# A fresh session of one corner that reads only the hand-off files and the kit's
# Liberty. Every message of the SDC reader fails the check, since a chip run
# that drops a line with a warning times something else.
set corner [setting HANDOFF_CORNER]
read_handoff_design [list $corner] 0
foreach file [setting HANDOFF_SDC [setting HANDOFF_FOLDER]/$level.$mode.sdc] {
  require_file $file
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} error]
  set messages [sta::redirect_string_end]
  if {$failed} {
    puts $messages
    handoff_fail "$file does not load: $error"
  }
  if {[string trim $messages] ne ""} {
    puts $messages
    handoff_fail "the SDC reader reported on $file: [lindex [split [string trim $messages] \n] 0]"
  }
  puts "read $file"
}

write_slacks $out/handoff.$mode.$corner.tsv $mode [list $corner]
puts "slacks of $level $mode at $corner with the hand-off SDC: $out/handoff.$mode.$corner.tsv"
