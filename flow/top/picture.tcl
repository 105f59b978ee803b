# ============================================================================
# picture.tcl
# Layout picture of a top-level stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set show_power [expr {[info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER)}]
save_image -resolution 0.38 \
  -display_option [list Nets/Power $show_power] \
  -display_option [list Nets/Ground $show_power] \
  -display_option [list "Instances/Physical/*" false] \
  $::env(PICTURE_PNG)
