source [file dirname [info script]]/setup.tcl
open_stage 7_finish 1

# PARASITICS
# One round starts from the sign-off extraction of each corner, so that the repair
# sees the slack that sign-off saw.
set parasitics $env(ECO_PARASITICS)
foreach corner {slow fast} {
  read_spef -corner $corner $parasitics/$corner.spef
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc [report_file 8_eco.drc.rpt]

# CHECKS
require_legal_macros
require_supplies
require_constrained 8_eco $asynchronous_inputs

save_stage 8_eco
