# ============================================================================
# liberty.tcl
# Top-level timing view, one corner
# ============================================================================

# A session loads one corner only. With several loaded, the fast view would
# take the slow corner's clock-to-output and hide hold misses in the chip.
set cell   $::env(HANDOFF_CELL)
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_OUT)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# ----------------------------------------------------------------------------
# Constraints without the port driver or the mode
# ----------------------------------------------------------------------------
# The driving cell would be counted into every arc of the view, and the chip
# drives each pin with its own cells anyway. The scan controls are left free,
# so that one view carries the functional and the scan arcs.
set views $out/views
file mkdir $views
set source [open $::env(HANDOFF_SDC)]
set target [open $views/${cell}_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  set words [string trimleft $line]
  if {[string match "set_driving_cell*" $words]} {
    continue
  }
  if {[string match "set_case_analysis*scan_*" $words]} {
    continue
  }
  puts $target $line
}
close $source
close $target

set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_sdc  $views/${cell}_$corner.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${cell}_$::env(HANDOFF_REVISION)_$corner -cell_name $cell \
  $out/${cell}_$corner.lib
