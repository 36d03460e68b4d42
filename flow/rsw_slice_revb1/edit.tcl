source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../revb1/paths.tcl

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

# SAMPLE LIMIT
# Each of I and Q leaves stage 4 for the output queue. A value whose bits 7 to 1
# read 1000000 gets bit 0 set, so -128 is written as -127 and every other value
# passes. The queue's inputs have over 7 ns of slack here, against about 1 ns at
# the pool registers.
#   low  = NOR(b1, b2), NOR(b3, b4), NOR(b5, b6)
#   any  = NAND(low12, low34)            bits 1 to 4 not all low
#   none = NAND(low56, b7)               bit 7 low, or bit 5 or 6 high
#   hit  = NOR(any, none)                bits 7 to 1 read 1000000
#   bit0 = MUX(b0, hit; hit)             b0 or hit
foreach side {i q} {
  set register "u_fir.s4_${side}\[%d\]\$_DFF_P_"
  set bit0 [register_pin_net [format $register 0] Q]
  for {set bit 1} {$bit < 8} {incr bit} {
    set value($bit) [register_value_net [format $register $bit]]
  }
  lassign [point_of [load_pins $bit0]] x y
  set name limit_$side

  # The group nearest to bit 0's loads takes the gates of bits 5 to 7 and the
  # output, the next the gates of bits 1 to 4, so only "any" runs between them.
  lassign [take_group {sg13g2_nor2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1} $x $y] low56_gate none_gate hit_gate mux
  lassign [take_group {sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nand2_1} $x $y] low12_gate low34_gate any_gate
  set low12 [wire_spare $low12_gate [list A $value(1) B $value(2)] ${name}_low12]
  set low34 [wire_spare $low34_gate [list A $value(3) B $value(4)] ${name}_low34]
  set low56 [wire_spare $low56_gate [list A $value(5) B $value(6)] ${name}_low56]
  set any [wire_spare $any_gate [list A $low12 B $low34] ${name}_any]
  set none [wire_spare $none_gate [list A $low56 B $value(7)] ${name}_none]
  set hit [wire_spare $hit_gate [list A $any B $none] ${name}_hit]
  set limited [odb::dbNet_create $block ${name}_bit0]
  $limited setSigType SIGNAL
  set moved [move_loads $bit0 $limited]
  connect_spare $mux [list A0 $bit0 A1 $hit S $hit] $limited
  puts "ECO: $side bit 0 drives $moved loads through [$mux getName]"
}

write_edit $eco_folder
