source [file dirname [info script]]/setup.tcl
open_top_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLACES
# The TopMetal1 straps come in close VDD and VSS pairs, placed so that one pair
# falls in the strip of rows east of the slices, which no other strap reaches.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice_east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_cell} {
    set slice_east [expr {max($slice_east, [[$inst getBBox] xMax])}]
  }
}
set pair_width [expr {2 * $column_strap_width + $column_strap_spacing}]
set strip_centre [expr {double($slice_east + [$core xMax]) / 2 / $units}]
set column_strap_offset [expr {fmod($strip_centre - $pair_width / 2 - double([$core xMin]) / $units, $column_strap_pitch)}]

# CORE GRID
# Metal1 rails, TopMetal1 straps over the west and middle columns and TopMetal2
# straps over the whole die, which are the block's supply pins. The slices
# block TopMetal1 over their outline, so the TopMetal1 straps stop at them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $column_strap_width -pitch $column_strap_pitch \
  -spacing $column_strap_spacing -offset $column_strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# RING BANKS
# The banks' supply pins run upright on Metal4. Metal5 straps cross them and
# reach up to the TopMetal1 straps.
define_pdn_grid -name banks -macro -cells $ring_bank -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid banks -layer Metal5 -width $bank_strap_width -pitch $bank_strap_pitch -offset $bank_strap_offset
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# SLICES
# The slices' supply pins are their TopMetal1 straps, joined where the
# TopMetal2 straps cross them.
define_pdn_grid -name slices -macro -cells $slice_cell -starts_with POWER
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

pdngen

# CHECKS
require_supplies 1

save_stage 3_pdn
