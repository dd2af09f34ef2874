# ============================================================================
# picture.tcl  -  picture of a placed or routed layout
# ============================================================================

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The straps above M4 would hide the cells, so only the rails and the
# placement are drawn.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    $::env(PICTURE)
