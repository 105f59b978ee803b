# ============================================================================
# hda_top.shift.sdc
# Top level constraints, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both root muxes select scan_clk in this mode, so it is the only clock.
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]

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
# Shift mode holds both scan controls high, which selects scan_clk at both
# roots, the scan data of every flop, and forces every clock gate open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the functional clock pins low during shift, and both root
# muxes deselect them.
set_case_analysis 0 [get_ports {clk s_axil_aclk}]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Scan ports and every data port, scan_clk
# ----------------------------------------------------------------------------
# The tester drives and samples every port on scan_clk in this mode, with
# 2000 ps of the 10 ns period outside the block.
set scan_outside [at_mean_arrival scan_clk]

set data_in [get_ports {scan_in* fill0_tvalid fill0_tdata* fill1_tvalid fill1_tdata* rq_tready gw_valid gw_data* hr_tready
                        s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
                        s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set data_out [get_ports {scan_out* fill0_tready fill1_tready rq_tvalid rq_tdata* rq_tkeep*
                         gw_ready hr_tvalid hr_tdata* s_axil_awready s_axil_wready s_axil_bvalid
                         s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay  {*}$scan_outside -max 2000 $data_in
set_input_delay  {*}$scan_outside -min 0    $data_in
set_output_delay {*}$scan_outside -max 2000 $data_out
set_output_delay {*}$scan_outside -min 0    $data_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# The synchronizers still clock on scan_clk here. Each reset gets one core
# period as a bound to the first stage and no hold check, as in functional
# mode, because the synchronizer absorbs the unknown phase.
set_max_delay 640 -ignore_clock_latency -from [get_ports {rst_n s_axil_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]
