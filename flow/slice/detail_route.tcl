# ============================================================================
# detail_route.tcl
# Detailed routing and filler cells
# ============================================================================

source flow/common/libraries.tcl
source flow/common/stage.tcl

load_stage 8_groute propagated

set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $reports/9_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# Each threshold flavour has its own implant layer, so the gaps beside cells
# of every flavour need fillers of that flavour.
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement

save_stage 9_route
