# ============================================================================
# place.tcl
# Top-level placement, repair and placed timing
# ============================================================================

set stage_input 3_pins
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------
# The tree will reach the slice pins ahead of the top's registers by the
# slices' own insertion, so that the registers inside meet the top's. With
# ideal clocks that lead is set on the pins, or placement and repair would
# see paths into the slices a whole slice tree longer than they are.
set slice_lead [slice_insertion $slice_lib]
set_clock_latency [expr {-$slice_lead}] [get_pins u_slice*/clk]
puts [format "Slice clock pins lead by %.1f ps" $slice_lead]

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------
source flow/common/scan.tcl
scan_swap $block [$block findNet scan_en]
global_connect

# ----------------------------------------------------------------------------
# Clock entry
# ----------------------------------------------------------------------------
source flow/common/clock.tcl
foreach port {clk s_axil_aclk scan_clk} row {0 1 2} {
  entry_buffer $port BUFx24_ASAP7_75t_L clock_entry_row_$row
}

# ----------------------------------------------------------------------------
# North strip
# ----------------------------------------------------------------------------
# A0's strip above the north slices loses its rows and taps here, so that A0
# is placed as B0. Report registers that the placer had put there, beside the
# north pins, were clocked and fed across 150 um from the band.
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_cell} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
  }
}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell && [lindex [$inst getLocation] 1] >= $slice_top} {
    odb::dbInst_destroy $inst
  }
}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $slice_top} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad
write_stage 4_1_global

# ----------------------------------------------------------------------------
# Clock entry rows
# ----------------------------------------------------------------------------
# The short rows at the channel's foot are kept for the clock entry. The tree
# later fills them with its root, chain and leaf cells, and a register that
# global placement had put there was then legalized into the band, 137 um
# from the clock gate copy that the tree had placed beside it (run R47, A0's
# u_axil.read_word[3]: 81 ps of clock slew, 67.8 ps of port skew). Registers
# and clock gates in the channel below the band move up to the band's lowest
# row before the chains are stitched.
set entry_top 0
set entry_x0  ""
set entry_x1  ""
foreach row [$block getRows] {
  if {[string match clock_entry_row_* [$row getName]]} {
    set box [$row getBBox]
    set entry_top [expr {max($entry_top, [$box yMax])}]
    set entry_x0  [expr {$entry_x0 eq "" ? [$box xMin] : min($entry_x0, [$box xMin])}]
    set entry_x1  [expr {$entry_x1 eq "" ? [$box xMax] : max($entry_x1, [$box xMax])}]
  }
}
set band_row_y ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $entry_top && [$box xMin] <= $entry_x0 && [$box xMax] >= $entry_x1} {
    if {$band_row_y eq "" || [$box yMin] < $band_row_y} {
      set band_row_y [$box yMin]
    }
  }
}
if {$band_row_y eq ""} {
  error "no row above the clock entry rows spans them"
}
set lifted 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y < $band_row_y && $x >= $entry_x0 && $x < $entry_x1} {
    $inst setLocation $x $band_row_y
    incr lifted
  }
}
puts "Registers and clock gates lifted out of the clock entry rows: $lifted"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The top's own flops form chains 0 and 1, west half and east half, each
# starting and ending at the south edge where the scan pins are. Chains 2 to
# 9 are the slices' own, two through each slice in order.
file mkdir $results/reports
set chain_report $results/reports/scan_chains.rpt
scan_stitch $block 2 0 10.0 south $chain_report
global_connect

set slice_chains [open $slice_chain_report]
set lengths {}
foreach line [split [read $slice_chains] "\n"] {
  if {[scan $line "chain %d %d" index flops] == 2} {
    dict set lengths $index $flops
  }
}
close $slice_chains
set report [open $chain_report a]
for {set slice 0} {$slice < 4} {incr slice} {
  foreach index {0 1} {
    set port [expr {2 + 2 * $slice + $index}]
    puts $report "chain $port [dict get $lengths $index] scan_in\[$port\] scan_out\[$port\]"
  }
}
close $report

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

buffer_ports -inputs -outputs

# buffer_ports passes by ports under case analysis: the scan clock, which
# meets the root multiplexers, and the slice chains' scan outputs, which the
# slices hold low in functional mode. They get their port buffers here.
# Repair buffers the scan controls once their case analysis is lifted.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk s_axil_aclk scan_en scan_mode} || $net eq "NULL"
      || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set others [$net getITerms]
  set buffered [expr {[llength $others] == 1
    && [string match BUF* [[[[lindex $others 0] getInst] getMaster] getName]]}]
  if {!$buffered} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net
  }
}

# Hold repair would otherwise hang its buffers on a port's own net beside
# the port buffer, so the nets at the ports are kept as they stand. The
# clocks and the scan controls are left to the tree and to repair.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk s_axil_aclk scan_en scan_mode} || $net eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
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
