# ============================================================================
# hda_slice.func.sdc
# Slice partition constraints, functional mode
# ============================================================================

# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 640 -waveform {0 320} [get_ports clk]

set_clock_uncertainty -setup 19 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their cells get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_32x46}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan controls low, which closes the scan muxes
# and leaves every clock gate to its functional enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# Each output drives the wire across the band to a top register
set_load 30 [all_outputs]

# ----------------------------------------------------------------------------
# Interface to the top, clk
# ----------------------------------------------------------------------------
# Every port is registered on both sides, so one hop of 640 ps is shared.
# Outputs leave the top 440 ps for the wire across the band and its register.
# Inputs leave the slice 280 ps, because the fill and write clock gates take
# their enables straight from the pins, and a gate's clock leads the
# registers behind it by the depth of its own branch.
set slice_inputs [get_ports {rst_n fill_* gwr_* cfg_* scan_in*}]
set slice_outputs [get_ports {req_* pos_* scan_out*}]

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 360 $slice_inputs
set_input_delay  {*}$outside -min 0   $slice_inputs

# The parameter word comes from a top register beside the slice and fans
# out to the stage-4 copies across the lanes, so the slice keeps 440 ps.
set parameter_inputs [get_ports prm_word*]
set_input_delay  {*}$outside -max 200 $parameter_inputs
set_input_delay  {*}$outside -min 0   $parameter_inputs
set_output_delay {*}$outside -max 440 $slice_outputs
set_output_delay {*}$outside -min 0   $slice_outputs
