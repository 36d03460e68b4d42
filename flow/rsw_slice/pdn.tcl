source [file dirname [info script]]/setup.tcl
open_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 and TopMetal1 straps, which are the block's supply pins. Metal1 and
# Metal5 run the same way, so the rails reach TopMetal1 through via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# COEFFICIENT BANKS
# The banks' supply pins run upright on Metal4. Metal5 straps cross them and reach
# up to the TopMetal1 straps.
define_pdn_grid -name banks -macro -cells $coefficient_bank -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid banks -layer Metal5 -width $bank_strap_width -pitch $bank_strap_pitch -offset $bank_strap_offset
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers [list Metal5 $strap_layer]

pdngen

# CHECKS
require_supplies 1

# ABSTRACT
write_abstract_lef -bloat_occupied_layers [block_build]/$block_top.lef

save_stage 3_pdn
