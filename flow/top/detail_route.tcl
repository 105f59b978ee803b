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

# ----------------------------------------------------------------------------
# Requote ready path on extracted clocks
# ----------------------------------------------------------------------------
# The leaves that the tree stage set at the mean arrival by estimates are
# measured again on extracted wires. A group more than 4 ps off is driven
# from the tree net that brings it back, and the check is repeated on the
# new wires.
source flow/common/clock.tcl
foreach iterm [[root_cell clk] getITerms] {
  if {[$iterm isOutputSignal]} {
    set core_root [$iterm getNet]
  }
}
for {set round 0} {$round < 2} {incr round} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  if {[realign_registers clk $core_root {slow fast} 60 4.0] == 0} {
    break
  }
}

write_stage 7_route
