# ============================================================================
# picture.tcl  -  picture of a placed layout
# ============================================================================

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The straps above M4 would hide the cells, so only the rails and the
# placement are drawn.
save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    $::env(PICTURE)
