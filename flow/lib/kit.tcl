set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $kit_dir/lef/sg13g2_tech.lef
set cell_lef $kit_dir/lef/sg13g2_stdcell.lef
set cell_lib(slow) $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typ) $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The SRAM views name their fast corner at -55 C.
set macro_corner(slow) slow_1p08V_125C
set macro_corner(fast) fast_1p32V_m55C
set macro_corner(typ) typ_1p20V_25C

# Macros come from the kit's SRAM library first. The platform's copy of the 64x64
# bank writes the DOUT capacitance limit in farads (6.4e-14) into a library of
# picofarads, a limit that no load meets.
proc macro_view {name kind {corner ""}} {
  set file [expr {$kind eq "lef" ? "lef/$name.lef" : "lib/${name}_$::macro_corner($corner).lib"}]
  foreach folder [list $::sram_dir $::kit_dir] {
    if {[file exists $folder/$file]} {
      return $folder/$file
    }
  }
  error "no $kind view of $name"
}

# Layout stages time the slow and the fast corner together. A timing view is written
# in a session of one corner, since with several loaded every view gets the slow
# clock-to-output.
proc read_kit {macros {corners {slow fast}}} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach name $macros {
    read_lef [macro_view $name lef]
  }

  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::cell_lib($corner)
    foreach name $macros {
      read_liberty -corner $corner [macro_view $name lib $corner]
    }
  }
}

# Wire values of the platform, on every corner.
proc set_kit_rc {} {
  source $::kit_dir/setRC.tcl
}

# Cell grid: tracks on the 0.48 um site pitch in x and the 0.42 um row track in y
# line up with the cells' pins, unlike the platform's tracks.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}
