# ============================================================================
# hda_slice.toml
# Sign-off configuration of the slice partition
# ============================================================================
include = "signoff/hda_slice.limits.toml"
design  = "designs/hda_slice.json"
patience = 2

[files]
synth = "build/flow/synth/hda_slice/hda_slice.v"
def   = "build/flow/slice/final.def"
gds   = "build/flow/slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hda_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hda_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

# Only the top's parameter tables use it, but the slice is tested inside the
# top's bench
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped and chains stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets of the project's own, from the top floorplan
# ----------------------------------------------------------------------------
# Every slice port is registered inside the slice, and the top drives and
# receives it from a flop across the band. Inputs give the top 360 ps and
# the slice 280 ps, since two clock gates take their enables from the pins.
# Outputs give the top 440 ps and the slice 200 ps.
[[timing.port]]
name     = ["rst_n", "fill_*", "gwr_*", "cfg_*", "scan_in"]
modes    = ["func"]
input_ns = [0.0, 0.360]

# The parameter word comes from a top register beside the slice
[[timing.port]]
name     = ["prm_word"]
modes    = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name      = ["req_*", "pos_*", "scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.440]

# Shift mode gives every port a fifth of the scan period
[[timing.port]]
name     = ["rst_n", "fill_*", "prm_word", "gwr_*", "cfg_*", "scan_in"]
modes    = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = ["req_*", "pos_*", "scan_out"]
modes     = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 30.0

# ----------------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------------
# 160.488 x 135.000 um, as the floorplan reached it at the freeze
[[goal]]
figure = "die_width_um"
max    = 160.488

[[goal]]
figure = "die_height_um"
max    = 135.0

[[goal]]
figure = "die_area_um2"
max    = 21665.88
