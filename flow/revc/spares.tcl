# LATE SPARE GROUPS
# Repair after placement adds buffers where the placed groups may not reach, such
# as beside a slice pin. A group goes in at each of them before the cells are
# legalized for routing, numbered after the groups already placed.
proc cover_late_spare_reach {reach tie_fanout} {
  set last -1
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> index]} {
      set last [expr {max($last, [scan $index %d])}]
    }
  }
  set ::spare_group_count [expr {$last + 1}]
  cover_spare_reach $reach $tie_fanout
  keep_spares
}
