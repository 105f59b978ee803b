# ============================================================================
# hda_top.func.sdc
# Top level constraints, functional mode
# ============================================================================

# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 640  -waveform {0 320} [get_ports clk]
create_clock -name axil_clk -period 1280 -waveform {0 640} [get_ports s_axil_aclk]

# s_axil_aclk is clk divided by two outside the block, and each of its rising
# edges reaches the pin within 50 ps of the coincident clk edge. The range
# makes setup and hold repair cover that tolerance on every path between the
# two clocks.
set_clock_latency -source -early -50 [get_clocks axil_clk]
set_clock_latency -source -late   50 [get_clocks axil_clk]

set_clock_uncertainty -setup 19 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their cells get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_32x46}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_32x46}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan controls low, so both root muxes pass the
# functional clocks and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is idle outside shift mode, and both root muxes deselect it.
set_case_analysis 0 [get_ports scan_clk]

# Each slice holds its scan outputs low while scan_mode is low, which its
# timing view can't state. The slice's equivalence job, run with scan_mode
# at 0, proves them equal to the RTL's tied-low outputs.
set_case_analysis 0 [get_pins {u_slice*/scan_out[*]}]

# A slice's scan inputs reach only the SI pins of its chain heads, which no
# flop takes while scan_en is low, so they are held as well. The kit's scan
# flops keep an SI check with no condition on SE, so the flat view would
# otherwise time each head inside a slice against the scan-in bound below,
# without its clock latency.
set_case_analysis 0 [get_pins {u_slice*/scan_in[*]}]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# West edge, fill inputs, clk
# ----------------------------------------------------------------------------
set clk_outside [at_mean_arrival clk]

set fill_in  [get_ports {fill0_tvalid fill0_tdata* fill1_tvalid fill1_tdata*}]
set fill_out [get_ports {fill0_tready fill1_tready}]
set_input_delay  {*}$clk_outside -max 288 $fill_in
set_input_delay  {*}$clk_outside -min 0   $fill_in
set_output_delay {*}$clk_outside -max 288 $fill_out
set_output_delay {*}$clk_outside -min 0   $fill_out

# ----------------------------------------------------------------------------
# East edge, requote output, clk
# ----------------------------------------------------------------------------
set requote_in  [get_ports rq_tready]
set requote_out [get_ports {rq_tvalid rq_tdata* rq_tkeep*}]
set_input_delay  {*}$clk_outside -max 416 $requote_in
set_input_delay  {*}$clk_outside -min 0   $requote_in
set_output_delay {*}$clk_outside -max 416 $requote_out
set_output_delay {*}$clk_outside -min 0   $requote_out

# ----------------------------------------------------------------------------
# South edge, Greeks writes, clk
# ----------------------------------------------------------------------------
set greeks_in  [get_ports {gw_valid gw_data*}]
set greeks_out [get_ports gw_ready]
set_input_delay  {*}$clk_outside -max 320 $greeks_in
set_input_delay  {*}$clk_outside -min 0   $greeks_in
set_output_delay {*}$clk_outside -max 320 $greeks_out
set_output_delay {*}$clk_outside -min 0   $greeks_out

# The scan ports carry no data in this mode. The outputs take the south
# edge's budget on clk.
set scan_out [get_ports scan_out*]
set_output_delay {*}$clk_outside -max 320 $scan_out
set_output_delay {*}$clk_outside -min 0   $scan_out

# With scan_en held low every flop takes D, so a scan input reaches no
# register in this mode. The equivalence job, which holds scan_en low and
# leaves scan_in free, proves that no output depends on them. A chain that
# starts in the axil_clk domain still makes its input a crossing, so the
# inputs are bounded by one core period from the port edge rather than cut,
# and lose only their hold check. Their delay counts from the clock edge
# itself, since a bound that ignores clock latency would otherwise carry the
# tree's mean arrival as well.
set scan_in [get_ports scan_in*]
set_input_delay -clock clk -max 320 $scan_in
set_input_delay -clock clk -min 0   $scan_in
set_max_delay 640 -ignore_clock_latency -from $scan_in
set_false_path -hold -from $scan_in

# ----------------------------------------------------------------------------
# South edge, AXI4-Lite, axil_clk
# ----------------------------------------------------------------------------
set axil_outside [at_mean_arrival axil_clk]

set axil_in  [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
                         s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp*
                         s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay  {*}$axil_outside -max 640 $axil_in
set_input_delay  {*}$axil_outside -min 0   $axil_in
set_output_delay {*}$axil_outside -max 640 $axil_out
set_output_delay {*}$axil_outside -min 0   $axil_out

# ----------------------------------------------------------------------------
# North edge, hedge reports, clk
# ----------------------------------------------------------------------------
set hedge_in  [get_ports hr_tready]
set hedge_out [get_ports {hr_tvalid hr_tdata*}]
set_input_delay  {*}$clk_outside -max 256 $hedge_in
set_input_delay  {*}$clk_outside -min 0   $hedge_in
set_output_delay {*}$clk_outside -max 256 $hedge_out
set_output_delay {*}$clk_outside -min 0   $hedge_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous at the pins and enter two-stage synchronizers.
# Each gets one core period as a bound to the first stage and no hold check,
# because the synchronizer absorbs the unknown phase.
set_max_delay 640 -ignore_clock_latency -from [get_ports {rst_n s_axil_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]
