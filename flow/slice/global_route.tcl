# ============================================================================
# global_route.tcl
# Global routing with repair on routed estimates
# ============================================================================

source flow/common/libraries.tcl
source flow/common/stage.tcl

load_stage 7_cts propagated

set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# The slice routes M1 to M6. Clock nets stay on M4 and above, where the wire
# values of the tree estimate hold.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# ----------------------------------------------------------------------------
# SRAM pin edges
# ----------------------------------------------------------------------------
# Each SRAM supply stripe on M4 ends 24 nm inside the macro, level with a
# signal pin. A via dropped onto such a pin from above breaks end-of-line
# spacing to the stripe, so an M5 keep-out along the pin edge makes the
# router enter these pins on M4 from outside.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m5    [[ord::get_db_tech] findLayer M5]
set inner [expr {round(0.30 * $dbu)}]
set outer [expr {round(0.10 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] - $inner}]
        set x1 [expr {[$box xMax] + $outer}]
    } else {
        set x0 [expr {[$box xMin] - $outer}]
        set x1 [expr {[$box xMin] + $inner}]
    }
    odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# ----------------------------------------------------------------------------
# Route and repair
# ----------------------------------------------------------------------------
global_route -congestion_iterations 100 -congestion_report_file $reports/8_congestion.rpt

estimate_parasitics -global_routing
# Case analysis holds the scan controls constant, so the timer gives their
# nets no slew and repair would pass them by. Their trees are repaired with
# it lifted.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 5
repair_timing -hold  -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repair.rpt

repair_antennas
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 8_groute
