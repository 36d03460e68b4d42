# ROUTING OF THE CHANGE
# A session of its own, from the edited DEF. Every net that the change keeps becomes
# special with its wires as special shapes, so that the router treats it as fixed
# and leaves it exactly as it was. Only the changed nets are routed, on the change's
# layers. A database read from the .odb crashes on this conversion; the DEF serves.
source $env(LEVEL_SETUP)

read_libraries
read_def $eco_folder/edit.def
set block [ord::get_db_block]
set_kit_rc

set channel [open $eco_folder/changed_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel

# HELD NETS
set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "ECO: [llength $held] nets held as special wiring, [llength $changed] nets to route"

# ROUTING
set_routing_layers -signal [lindex $eco_layers 1]-[lindex $eco_layers end]
global_route -verbose
detailed_route -bottom_routing_layer [lindex $eco_layers 0] -top_routing_layer [lindex $eco_layers end] \
  -output_drc $eco_folder/route.drc.rpt -verbose 1
set channel [open $eco_folder/route.drc.rpt]
set markers [string trim [read $channel]]
close $channel
if {$markers ne ""} {
  flow_fail "ECO: [regexp -all -line {^violation type} $markers] routing violations left (see $eco_folder/route.drc.rpt)"
}

# Only the changed nets' wiring is taken from here, so the held shapes, which the
# DEF writer cannot always express as special paths, are dropped first.
foreach net $held {
  $net destroySWires
}
write_def $eco_folder/route.def
