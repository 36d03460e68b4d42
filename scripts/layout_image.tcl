foreach lef $env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $env(LAYOUT_DEF)

# Wiring and the cells' own metal would hide the placement, so none of it is drawn.
set width [expr {[info exists env(LAYOUT_WIDTH)] ? $env(LAYOUT_WIDTH) : 640}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal2 false} \
  [file normalize $env(LAYOUT_IMAGE)]
