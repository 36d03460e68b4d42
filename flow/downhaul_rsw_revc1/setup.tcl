# Revision C1 of the top: revision C's settings with constraints that give the
# slices' reset pins the top's own bound.
source [file dirname [info script]]/../downhaul_rsw_revc/setup.tcl

# DESIGN
set block_constraints {constraints/downhaul_rsw_revc1.func.sdc}

# MODES
dict set mode_constraints func constraints/downhaul_rsw_revc1.func.sdc

# CLOCK MUX COPIES
# The tree builder's copy of the clk_core mux came out as sg13g2_mux2_1 beside the
# mux's sg13g2_mux2_2, and each took its clock from a leaf buffer of its own, so a
# copy matched by master and input net was missed: the bank branches' delay went in
# behind the mux alone, and 774 of the top's registers, those behind the copy, ran
# 0.45 ns ahead of the rest. A copy is any two-input mux whose inputs and select
# come through buffers and inverters from the same nets as the mux's.
proc buffered_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc mux_sources {mux} {
  lmap pin {A0 A1 S} { buffered_source [[$mux findITerm $pin] getNet] }
}

proc clock_mux_copies {mux} {
  set copies [list $mux]
  set sources [mux_sources $mux]
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $mux || ![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
    if {[mux_sources $inst] eq $sources} {
      lappend copies $inst
    }
  }
  return $copies
}
