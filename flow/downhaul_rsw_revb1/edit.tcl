source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../revb1/paths.tcl

# DESIGN
# Revision B's routed top, timed on revision B's slice views
read_libraries
read_db $eco_start.odb
set block [ord::get_db_block]
set_kit_rc
set ::clock_tree_built 1
read_constraints $block_constraints
set_propagated_clock [all_clocks]
read_spef $eco_start.spef
file mkdir $eco_folder
record_dont_touch $eco_folder/dont_touch.txt
report_eco_paths $eco_folder/paths_before.txt

# IDENTITY
# Synthesis folded the identity's constant bits into the read decode, so bit 0 has
# no tie to move. A read of address 0 sets it through three spares, from nets that
# find_nets.py matched to the decode's terms.
#   miss = NAND(address 11 to 2 zero, address 1 to 0 zero)
#   hit  = NOR(miss, no read)
#   bit0 = MUX(bit 0 as read before, hit; hit)
source $env(ECO_FUNCTIONS)
set high_zero [usable_net address_high_zero [dict get $eco_functions address_high_zero]]
set low_zero [usable_net address_low_zero [dict get $eco_functions address_low_zero]]
set read_idle [usable_net read_idle [dict get $eco_functions read_idle]]
set register {u_top_regs.cfg_rdata[0]$_DFFE_PP0P_}
set bit0 [register_pin_net $register D]
lassign [point_of [list [[$block findInst $register] findITerm D]]] x y

lassign [take_group {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1} $x $y] miss_gate hit_gate mux
set miss [wire_spare $miss_gate [list A $high_zero B $low_zero] identity_miss]
set hit [wire_spare $hit_gate [list A $miss B $read_idle] identity_hit]
set identity [odb::dbNet_create $block identity_bit0]
$identity setSigType SIGNAL
move_loads $bit0 $identity
connect_spare $mux [list A0 $bit0 A1 $hit S $hit] $identity

write_edit $eco_folder
