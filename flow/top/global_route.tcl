# ============================================================================
# global_route.tcl
# Top global routing with repair on routed estimates
# ============================================================================

set stage_input  5_cts
set both_corners 1
set tree_built   1
source [file join [file dirname [info script]] load.tcl]

file mkdir $results/reports

# The slices' north and south pin edges are the crowded places. With the
# platform's 0.25 on every layer B0 overflowed there (149% at the pins of
# slice 0), so the upper layers keep more of their tracks.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-M3 0.25
set_global_routing_layer_adjustment M4-$max_layer 0.10

# ----------------------------------------------------------------------------
# SRAM pin edges
# ----------------------------------------------------------------------------
# The SRAMs' supply stripes on M4 end level with their signal pins, so an M5
# keep-out along each pin edge makes the router enter those pins on M4.
set m5 [$tech findLayer M5]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $slice_cell} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set x0 [expr {[$box xMax] - [dbu 0.30]}]
    set x1 [expr {[$box xMax] + [dbu 0.10]}]
  } else {
    set x0 [expr {[$box xMin] - [dbu 0.10]}]
    set x1 [expr {[$box xMin] + [dbu 0.30]}]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# ----------------------------------------------------------------------------
# Input ports far from their load
# ----------------------------------------------------------------------------
# An input port drives its net from the outside driver that the constraints
# name, and the port's net is kept as it stands (place.tcl). Where the placer
# pulled the port's buffer far from the pin, that wire's slew reached the
# Liberty limit at the buffer (B0, scan_in[3], 320.1 ps against 320 ps at
# about 250 um, run R40c). Such a buffer is moved beside its pin, and the
# repair below then drives the far side from it.
# A buffer is moved where its input slew by the placement estimate exceeds
# three quarters of the 320 ps limit.
set port_slew_limit 240.0
set core [$block getCoreArea]
set far_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set load_pin [get_pins [$buffer getName]/[[[lindex $loads 0] getMTerm] getName]]
  set slew [get_property $load_pin slew_max]
  if {$slew <= $port_slew_limit} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found px py
  set bx [expr {min(max($px, [$core xMin] + [dbu 1]), [$core xMax] - [dbu 2])}]
  set by [expr {min(max($py, [$core yMin] + [dbu 1]), [$core yMax] - [dbu 2])}]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  lappend far_ports [$bterm getName]
}
puts "Input port buffers moved to their pins: [llength $far_ports] ($far_ports)"

# The tree is built by now, so only the moved buffers may move in this
# legalization. Left free, the legalizer made room for them by displacing
# other cells, and one clock sink left its leaf: u_axil.read_word[5] went
# 137 um north of its clock gate and read 86.9 ps of clock slew (B0, R41).
set moved {}
foreach port $far_ports {
  set net [[$block findBTerm $port] getNet]
  lappend moved [[lindex [$net getITerms] 0] getInst]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Route and repair
# ----------------------------------------------------------------------------
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $results/reports/6_congestion.rpt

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
global_route -end_incremental -congestion_report_file $results/reports/6_congestion_repair.rpt

repair_antennas
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 6_groute
