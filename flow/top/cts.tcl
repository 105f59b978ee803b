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
# Trees
# ----------------------------------------------------------------------------
# The slices stay on the trees as sinks. Their views carry the latency of
# their own trees, which the tree builder balances against the top's flops.
set sram_pins [sram_clock_pins $block [list $slice_cell]]

# The tree builder would copy the root selects to split their sinks, and the
# AXI4-Lite delay chain below would then serve one copy alone. They are held
# while the tree is built.
set_dont_touch [get_cells {u_core_clock.u_mux u_axil_clock.u_mux}]

set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -buf_list      {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf      BUFx24_ASAP7_75t_L \
  -max_skew      20 \
  -max_sink_slew 45

unset_dont_touch [get_cells {u_core_clock.u_mux u_axil_clock.u_mux}]

hang_sram_clocks $sram_pins BUFx12_ASAP7_75t_L

# ----------------------------------------------------------------------------
# AXI4-Lite clock against the core clock
# ----------------------------------------------------------------------------
# The core tree is as deep as the slices' own trees, to which it is balanced,
# and the AXI4-Lite tree is not. A chain of buffers behind the AXI4-Lite
# root multiplexer brings its registers to the core registers' mean arrival
# in both modes, since the scan clock also enters through that multiplexer.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set axil_root [root_cell s_axil_aclk]
set chain_cell BUFx4_ASAP7_75t_L
set stage_delay 25.0
for {set round 0} {$round < 2} {incr round} {
  set core_latency [mean_register_latency clk]
  set axil_latency [mean_register_latency axil_clk]
  set stages [expr {int(floor(($core_latency - $axil_latency) / $stage_delay))}]
  puts [format "Mean latency: clk %.1f ps, axil_clk %.1f ps, %d more stages" $core_latency $axil_latency $stages]
  if {$stages <= 0} {
    break
  }
  set axil_root [delay_root $axil_root $chain_cell $stages]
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
align_registers clk [port_registers rq_tready] BUFx12_ASAP7_75t_L 24 60 {slow fast}

# The hedge report registers spread with the banks' lanes along the band, and
# in A0 they came out up to 47 ps after the mean, past sign-off's 30 ps port
# window. They are set at the mean within their clock gate's branch.
align_registers clk [output_registers {hr_tvalid hr_tdata*}] BUFx12_ASAP7_75t_L 24 60 {slow fast}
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
