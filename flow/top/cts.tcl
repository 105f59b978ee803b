# ============================================================================
# cts.tcl
# Top clock trees, SRAM clocks and post-tree repair
# ============================================================================

set stage_input  4_place
set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source flow/common/clock.tcl

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# ----------------------------------------------------------------------------
# Clock entry and root selects
# ----------------------------------------------------------------------------
# The first buffer of each clock stands beside its pin at the channel's foot
# (placed before global placement). Its wire runs up the channel on the upper
# layers at double width and spacing to the root selects, which stand at the
# middle of the band beside the roots of the trees that they drive. The
# selects are taken in SLVT, since the AO22 of the clock multiplexer is the
# weakest cell on the clock path.
set die      [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set south_tops    {}
set north_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_cell} {
    set box [$inst getBBox]
    if {[$box yMax] < [$die yMax] / 2} {
      lappend south_tops [$box yMax]
    } else {
      lappend north_bottoms [$box yMin]
    }
  }
}
set band_lo_y [tcl::mathfunc::max {*}$south_tops]
set band_hi_y [tcl::mathfunc::min {*}$north_bottoms]
set band_mid_y [expr {($band_lo_y + $band_hi_y) / 2}]
set select_y   [expr {$band_mid_y - [dbu 1.0]}]

set trunks {}
set offset -2
foreach port {clk s_axil_aclk} {
  set select [root_cell $port]
  $select swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
  place_on_site $select [expr {$centre_x + [dbu $offset]}] $select_y
  puts "[$select getName] at [um [lindex [$select getLocation] 0]] [um [lindex [$select getLocation] 1]]"
  incr offset 3
}
foreach port {clk s_axil_aclk scan_clk} {
  lappend trunks [[[$block findBTerm $port] getNet] getName]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    lappend trunks [[[[$iterm getInst] findITerm Y] getNet] getName]
  }
}
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach name [lsort -unique $trunks] {
  assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers M6-M7 [get_nets [lsort -unique $trunks]]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Both trees are built by plan, as in the slice: clock gates copied to their
# clusters, free registers and SRAMs behind buffers at the gates' level, and
# four levels of drivers above them along the band. The tree builder's
# H-tree had put the top's registers eleven stages below the root select.
set core_root [output_net [root_cell clk]]
set axil_root [output_net [root_cell s_axil_aclk]]

set sram_pins  [sram_clock_pins $block [list $slice_cell]]
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_cell} {
    set pin [$inst findITerm clk]
    lappend slice_pins $pin
    $pin disconnect
  }
}

split_clock_gates  20 20 ICGx4_ASAP7_75t_L 20
buffer_sram_clocks $sram_pins BUFx16f_ASAP7_75t_L M5
foreach root [list $core_root $axil_root] name {core axil} {
  buffer_free_registers $root 20 20 BUFx6f_ASAP7_75t_L ${name}_clock_free
  add_tree_level $root 14 30  BUFx16f_ASAP7_75t_L ${name}_clock_leaf M5
  band_tree $root 4 BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_L ${name}_clock_band $band_mid_y M5
}
set tree_loads [net_sinks $core_root]

set slice_centre [slice_clock_branch $core_root $slice_pins BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_L $band_mid_y]
detailed_placement

set upper {}
foreach net [$block getNets] {
  if {[regexp {^((core|axil)_clock_band|slice_clock_)} [$net getName]]} {
    lappend upper [$net getName]
  }
}
foreach name $upper {
  assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers M6-M7 [get_nets $upper]

# ----------------------------------------------------------------------------
# Top registers against the slices' mean
# ----------------------------------------------------------------------------
# The top's registers are balanced against the slices' mean internal arrival,
# the slice pins' arrival plus the mean insertion that the slice view
# reports. Whichever side is early gets a chain of buffers at its head.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set slice_mean [slice_insertion $slice_lib]
set stage_delay 25.0
set top_clock_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $slice_cell} {
    lappend top_clock_pins $pin
  }
}
set slice_sta_pins [get_pins u_slice*/clk]
set top_mean   [mean_pin_arrival $top_clock_pins]
set slice_head [mean_pin_arrival $slice_sta_pins]
set lag [expr {$top_mean - $slice_head - $slice_mean}]
set stages [expr {int(round(abs($lag) / $stage_delay))}]
puts [format "Top registers %.1f ps, slice pins %.1f ps + %.1f ps inside, %d stages on the %s side" \
  $top_mean $slice_head $slice_mean $stages [expr {$lag > 0 ? "slice" : "top"}]]
if {$stages > 0} {
  if {$lag > 0} {
    delay_loads $core_root [list [$slice_centre findITerm A]] BUFx12_ASAP7_75t_L $stages slice_clock_delay
  } else {
    delay_loads $core_root $tree_loads BUFx12_ASAP7_75t_L $stages core_clock_delay
  }
  estimate_parasitics -placement
  puts [format "Top registers %.1f ps, slice registers %.1f ps" \
    [mean_pin_arrival $top_clock_pins] [expr {[mean_pin_arrival $slice_sta_pins] + $slice_mean}]]
}

# ----------------------------------------------------------------------------
# AXI4-Lite clock against the core clock
# ----------------------------------------------------------------------------
# A chain of buffers behind the AXI4-Lite root multiplexer brings its
# registers to the core registers' mean arrival in both modes, since the
# scan clock also enters through that multiplexer. Each tree's latency is
# counted from its own pin, because the arrivals hold axil_clk's source
# latency of up to 50 ps, and with it counted the chain came out two stages
# short.
set axil_select [root_cell s_axil_aclk]
set chain_cell BUFx4_ASAP7_75t_L
set stage_delay 25.0
for {set round 0} {$round < 3} {incr round} {
  set core_latency [expr {[mean_pin_arrival $top_clock_pins] - [get_property [get_ports clk] arrival_max_rise]}]
  set axil_latency [expr {[mean_register_latency axil_clk] - [get_property [get_ports s_axil_aclk] arrival_max_rise]}]
  set stages [expr {int(round(($core_latency - $axil_latency) / $stage_delay))}]
  puts [format "Mean latency: clk %.1f ps, axil_clk %.1f ps, %d more stages" $core_latency $axil_latency $stages]
  if {$stages <= 0} {
    break
  }
  set axil_select [delay_root $axil_select $chain_cell $stages]
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Requote ready path
# ----------------------------------------------------------------------------
# rq_tready keeps 224 ps inside the block, counted from the register nearest
# the mean arrival and with no common-path credit, so the derates of the
# whole tree come off its setup and its hold check alike. Its registers are
# moved to leaves of their own at the mean arrival of every corner, which
# leaves the two checks the most room.
# Their leaf buffers are RVT. Most registers sit behind clock gate copies,
# whose delay grows more from FF to SS than an LVT buffer's, and with LVT
# leaves the routed ready-path registers came out about 17 ps before the
# mean at SS and 12 ps after it at FF.
align_registers clk [port_registers rq_tready] BUFx12_ASAP7_75t_R 24 60 {slow fast}

global_connect

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold  -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

write_stage 5_cts
