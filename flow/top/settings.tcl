# ============================================================================
# settings.tcl
# Top-level plan figures and flow settings
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The make include passes the inputs, and the floorplan check runs without
# most of them.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set revision   [string tolower [setting REVISION a0]]
set platform   [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set netlist    [setting TOP_NETLIST build/flow/synth/hda_top/hda_top.v]
set sdc_file   [setting TOP_SDC constraints/hda_top.func.sdc]
set slice_lef  [setting SLICE_LEF build/flow/slice/hda_slice.lef]
set slice_lib  [setting SLICE_LIB ""]
set slice_lib_fast [setting SLICE_LIB_FAST ""]
set slice_chain_report [setting SLICE_SCAN_REPORT build/flow/slice/reports/scan_chains.rpt]
set results    [setting TOP_RESULTS build/flow/top/$revision]
set threads    [setting THREADS 4]

if {$revision ni {a0 b0}} {
  error "REVISION must be a0 or b0, not $revision"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set aspect_ratio     1.05
set strip_fraction   0.06
set channel_max      12.0
set band_util_max    0.62
set placement_growth 1.05
set grid_y           0.27

# Macro x positions step by 0.432 um, the least multiple of the site width
# and the M3 and M5 pitches, so that slice pins land on the top's tracks.
set grid_x          0.432

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set slice_cell      hda_slice
set param_cell      fakeram7_128x64
set bank_cell       fakeregfile_32x46
set row_halo        2.16
set slice_orients   {R0 R0 MX MX}
set param_orients   {MY R0}
set bank_orients    {MY MY R0 R0}
set ingress_depth   24.0
set lookup_gap      12.96
set bank_row_offset 16.0

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
set site            asap7sc7p5t
set tap_cell        TAPCELL_ASAP7_75t_[setting TOP_PRIMARY_VT R]
set tap_distance    25
set row_min_width   14.0
set entry_rows      4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set bump_pitch       50.0
set bump_size        16.0
set m9_straps        4
set m9_width         1.96
set m9_step          4.0
set m9_side_offset   10.0
set m8_width         1.96
set m8_pitch         6.25
set m7_width         0.544
set m7_pitch         10.8
set slice_m7_pitch   3.6
set v6_cut_pitch     0.078
set v8_cut_pitch     0.114
set memory_halo      1.0
set bank_m5_width    0.408
set bank_m5_pitch    1.152
set bank_m5_straps   9
set bank_m6_width    0.416
set bank_m7_pairs    3
set bank_m7_pitch    2.0
set m8_resistance    8.4e-3
set m9_resistance    8.9e-3

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set side_layer_h     M4
set side_layer_v     M7
set pin_depth        0.384
set side_step        2
set south_step       4
set north_step       4
set strap_clearance  0.1

set west_pins        {fill0_* fill1_*}
set east_pins        {rq_*}
set south_west_pins  {gw_*}
set south_mid_pins   {clk rst_n s_axil_aclk s_axil_aresetn scan_clk scan_mode scan_en scan_in* scan_out*}
set south_east_pins  {s_axil_*}
set north_pins       {hr_*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set min_layer        M2
set max_layer        M7
set place_density    0.62
set place_pad        0
set repair_rounds    3
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFASRHQN* DFFL* ICG*DC_ASAP7*}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set lib_dir $platform/lib/NLDM
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/$param_cell.lef \
  $platform/lef/$bank_cell.lef \
  $slice_lef]

proc corner_libs {corner slice_view} {
  global lib_dir param_cell bank_cell
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend files $lib_dir/$param_cell.lib $lib_dir/$bank_cell.lib
  if {$slice_view ne ""} {
    lappend files $slice_view
  }
  return $files
}

# Mean clock arrival over the slice's registers and SRAM clock pins behind
# its pin, written beside its timing view. The top's registers are balanced
# against it.
proc slice_insertion {view} {
  set path [file rootname $view].insertion
  set source [open $path]
  set figures [read $source]
  close $source
  if {![regexp -line {^mean ([0-9.]+)$} $figures -> mean]} {
    error "no mean insertion in $path"
  }
  return $mean
}

# Stages from the clock tree on repair hold at the fast corner too
set lib_files      [corner_libs SS $slice_lib]
set lib_files_fast [corner_libs FF $slice_lib_fast]
