proc check_fail {text} {
  puts "FAIL: $text"
  exit 1
}

foreach name {HOLD_DEF HOLD_LEFS HOLD_LIMIT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    check_fail "$name is not set"
  }
}
foreach lef $env(HOLD_LEFS) {
  if {![file readable $lef]} {
    check_fail "cannot read $lef"
  }
  read_lef $lef
}
if {![file readable $env(HOLD_DEF)]} {
  check_fail "cannot read $env(HOLD_DEF)"
}
read_def $env(HOLD_DEF)

# CELL AREA
# Hold repair names every cell it inserts holdN, and ECO 2 its delay cells on the
# slices' scan_en feeds eco2_scan_en_*. Fill, decap and tap cells and the macros
# are no cell area.
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(hold[0-9]+|eco2_scan_en_.*)$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    dict incr masters [$master getName]
  }
}
if {$cell_area == 0.0} {
  check_fail "no cells in $env(HOLD_DEF)"
}

# REPAIR LOGS
# The logs' own count guards against a renamed buffer, which the pattern above
# would miss.
set inserted 0
foreach log [expr {[info exists env(HOLD_LOGS)] ? $env(HOLD_LOGS) : ""}] {
  if {![file readable $log]} {
    check_fail "cannot read $log"
  }
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> count]} {
      incr inserted $count
    }
  }
  close $channel
}
if {$inserted > 0 && $hold_cells == 0} {
  check_fail "the logs report $inserted hold buffers, but none is named holdN"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %d cells, %.1f um2 of %.1f um2 cell area, %.2f %%, limit %.1f %%" \
  $hold_cells $hold_area $cell_area $share $env(HOLD_LIMIT)]
dict for {name count} $masters {
  puts "  $name $count"
}
if {[info exists env(HOLD_LOGS)]} {
  puts "repair logs: $inserted inserted"
}
if {$share >= $env(HOLD_LIMIT)} {
  puts "hold_buffers: FAIL"
  exit 1
}
puts "hold_buffers: PASS"
