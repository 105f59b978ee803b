# ============================================================================
# picture.tcl
# Layout picture of a slice stage
# ============================================================================

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.18 \
    -display_option [list Nets/Power false] \
    -display_option [list Nets/Ground false] \
    -display_option [list "Instances/Physical/*" false] \
    $::env(PICTURE_PNG)
