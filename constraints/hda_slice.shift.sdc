# ============================================================================
# hda_slice.shift.sdc
# Slice partition constraints, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The top's clock mux hands scan_clk to the slice's clk pin in shift mode.
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports clk]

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
# Shift mode holds both scan controls high, which selects the scan data of
# every flop and forces every clock gate open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# Each output drives the wire across the band to a top register
set_load 30 [all_outputs]

# ----------------------------------------------------------------------------
# Interface to the top, scan_clk
# ----------------------------------------------------------------------------
# The chains and every other port are registered on both sides. The top
# keeps 2000 ps of the 10 ns scan period, as at its own scan ports.
set slice_inputs [get_ports {rst_n fill_* prm_word* gwr_* cfg_* scan_in*}]
set slice_outputs [get_ports {req_* pos_* scan_out*}]

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 2000 $slice_inputs
set_input_delay  {*}$outside -min 0    $slice_inputs
set_output_delay {*}$outside -max 2000 $slice_outputs
set_output_delay {*}$outside -min 0    $slice_outputs
