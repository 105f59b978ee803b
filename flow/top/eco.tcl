# ============================================================================
# eco.tcl
# Routed timing repair on the extracted top, fillers
# ============================================================================

set stage_input  7_route
set both_corners 1
set tree_built   1
source [file join [file dirname [info script]] load.tcl]

file mkdir $results/reports

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# The repairs before routing leave hold misses on the scan shift paths and
# the AXI4-Lite ports, and the scan_en tree's slew grows once it is routed.
# Case analysis holds scan_en constant, which hides its slew and the shift
# paths from repair, so it is lifted for the repair rounds. scan_mode stays
# held, because with it free the scan outputs' paths read about -237 ps in
# functional timing and the repair judged its rounds by them.
unset_case_analysis [get_ports scan_en]
source $::env(LAYOUT_HOOKS)/routed_repair.tcl
set_case_analysis 0 [get_ports scan_en]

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

write_stage 8_eco
