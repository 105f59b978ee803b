# ============================================================================
# place.tcl
# Top-level placement, repair and placed timing
# ============================================================================

set stage_input 3_pins
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad
write_stage 4_1_global

# Scan chains are stitched by location once the cells have their places.
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# Repair cells join no group, and the legalizer keeps such cells out of every
# region, so the buffers of the strip's own nets would land in the band. The
# fence is removed once global placement has put its cells in the strip.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
repair_design
detailed_placement

# Legalization moves the cells that a repair round has sized, so each round
# is timed again on the legal placement.
for {set round 0} {$round < $repair_rounds} {incr round} {
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
}

check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $results/4_place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_stage 4_place
