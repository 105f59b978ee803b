# ============================================================================
# detail_route.tcl
# Top detailed routing
# ============================================================================

set stage_input  6_groute
set both_corners 1
set tree_built   1
source [file join [file dirname [info script]] load.tcl]

file mkdir $results/reports

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
detailed_route -output_drc $results/reports/7_route_drc.rpt -verbose 1

write_stage 7_route
