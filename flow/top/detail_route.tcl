# ============================================================================
# detail_route.tcl
# Top detailed routing and filler cells
# ============================================================================

set stage_input  6_groute
set both_corners 1
set tree_built   1
source [file join [file dirname [info script]] load.tcl]

file mkdir $results/reports

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
detailed_route -output_drc $results/reports/7_route_drc.rpt -verbose 1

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

write_stage 7_route
