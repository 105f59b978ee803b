# ============================================================================
# hda_top_a0.toml
# Sign-off configuration of the A0 top level
# ============================================================================
include = "signoff/hda_top_a0.limits.toml"
design  = "design.json"
patience = 3

# Divided from the core clock outside the block, rising edges aligned
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/flow/synth/hda_top/hda_top.v"
def   = "build/flow/top/a0/final.def"
gds   = "build/flow/top/a0/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hda_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hda_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened slice and memories
# ----------------------------------------------------------------------------
[[macro]]
name = "hda_slice"
lef  = "build/flow/slice/hda_slice.lef"
gds  = "build/flow/slice/final.gds"
lib  = { slow = "build/flow/slice/hda_slice_SS.lib", typical = "build/flow/slice/hda_slice_TT.lib", fast = "build/flow/slice/hda_slice_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axil_aresetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each through its two-stage synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped and chains stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets of the project's own
# ----------------------------------------------------------------------------
# Ready back to a gateway is sampled with the data it paces
[[timing.port]]
name      = ["fill0_tready", "fill1_tready"]
modes     = ["func"]
output_ns = [0.0, 0.288]

# Ready from the hedger crosses the same distance as the report data
[[timing.port]]
name     = ["hr_tready"]
modes    = ["func"]
input_ns = [0.0, 0.256]

# Scan data pins keep the south edge's budget in functional mode
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Shift mode gives every port a fifth of the scan period
[[timing.port]]
name      = ["scan_in", "scan_out", "fill*", "rq_*", "gw_*", "hr_*", "s_axil_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------------
# 342.360 x 326.160 um, as the floorplan reached it at the freeze
[[goal]]
figure = "die_width_um"
max    = 342.360

[[goal]]
figure = "die_height_um"
max    = 326.160

[[goal]]
figure = "die_area_um2"
max    = 111664.14
