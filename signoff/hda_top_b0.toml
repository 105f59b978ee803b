# ============================================================================
# hda_top_b0.toml
# Sign-off configuration of the B0 top level
# ============================================================================
include = ["signoff/hda_top_b0.limits.toml", "signoff/hda_top_b0.sources.toml"]
design  = "design.json"
patience = 3

# Divided from the core clock outside the block, rising edges aligned
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/flow/synth/hda_top/hda_top.v"
def   = "build/flow/top/b0/final.def"
gds   = "build/flow/top/b0/final.gds"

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
# Ports that the specification fixes or leaves unused
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
    "fill0_tdata[38]", "fill0_tdata[39]", "fill0_tdata[40]",
    "fill0_tdata[41]", "fill0_tdata[42]", "fill0_tdata[43]",
    "fill0_tdata[44]", "fill0_tdata[45]", "fill0_tdata[46]",
    "fill0_tdata[47]", "fill0_tdata[48]", "fill0_tdata[49]",
    "fill0_tdata[50]", "fill0_tdata[51]", "fill0_tdata[52]",
    "fill0_tdata[53]", "fill0_tdata[54]", "fill0_tdata[55]",
    "fill0_tdata[56]", "fill0_tdata[57]", "fill0_tdata[58]",
    "fill0_tdata[59]", "fill0_tdata[60]", "fill0_tdata[61]",
    "fill0_tdata[62]", "fill0_tdata[63]", "fill0_tdata[64]",
    "fill0_tdata[65]", "fill0_tdata[66]", "fill0_tdata[67]",
    "fill0_tdata[68]", "fill0_tdata[69]", "fill0_tdata[70]",
    "fill0_tdata[71]", "fill0_tdata[72]", "fill0_tdata[73]",
    "fill0_tdata[74]", "fill0_tdata[75]", "fill0_tdata[76]",
    "fill0_tdata[77]", "fill0_tdata[78]", "fill0_tdata[79]",
    "fill0_tdata[80]", "fill0_tdata[81]", "fill0_tdata[82]",
    "fill0_tdata[83]", "fill0_tdata[84]", "fill0_tdata[85]",
    "fill0_tdata[86]", "fill0_tdata[87]", "fill0_tdata[88]",
    "fill0_tdata[89]", "fill0_tdata[90]", "fill0_tdata[91]",
    "fill0_tdata[92]", "fill0_tdata[93]", "fill0_tdata[94]",
    "fill0_tdata[95]", "fill0_tdata[96]", "fill0_tdata[97]",
    "fill0_tdata[98]", "fill0_tdata[99]", "fill0_tdata[100]",
    "fill0_tdata[101]", "fill0_tdata[102]", "fill0_tdata[103]",
    "fill0_tdata[104]", "fill0_tdata[105]", "fill0_tdata[106]",
    "fill0_tdata[107]", "fill0_tdata[108]", "fill0_tdata[109]",
    "fill0_tdata[110]", "fill0_tdata[111]", "fill0_tdata[112]",
    "fill0_tdata[113]", "fill0_tdata[114]", "fill0_tdata[115]",
    "fill0_tdata[116]", "fill0_tdata[117]", "fill0_tdata[118]",
    "fill0_tdata[119]", "fill0_tdata[120]", "fill0_tdata[121]",
    "fill0_tdata[122]", "fill0_tdata[123]", "fill0_tdata[124]",
    "fill0_tdata[125]", "fill0_tdata[126]", "fill0_tdata[127]",
    "fill1_tdata[38]", "fill1_tdata[39]", "fill1_tdata[40]",
    "fill1_tdata[41]", "fill1_tdata[42]", "fill1_tdata[43]",
    "fill1_tdata[44]", "fill1_tdata[45]", "fill1_tdata[46]",
    "fill1_tdata[47]", "fill1_tdata[48]", "fill1_tdata[49]",
    "fill1_tdata[50]", "fill1_tdata[51]", "fill1_tdata[52]",
    "fill1_tdata[53]", "fill1_tdata[54]", "fill1_tdata[55]",
    "fill1_tdata[56]", "fill1_tdata[57]", "fill1_tdata[58]",
    "fill1_tdata[59]", "fill1_tdata[60]", "fill1_tdata[61]",
    "fill1_tdata[62]", "fill1_tdata[63]", "fill1_tdata[64]",
    "fill1_tdata[65]", "fill1_tdata[66]", "fill1_tdata[67]",
    "fill1_tdata[68]", "fill1_tdata[69]", "fill1_tdata[70]",
    "fill1_tdata[71]", "fill1_tdata[72]", "fill1_tdata[73]",
    "fill1_tdata[74]", "fill1_tdata[75]", "fill1_tdata[76]",
    "fill1_tdata[77]", "fill1_tdata[78]", "fill1_tdata[79]",
    "fill1_tdata[80]", "fill1_tdata[81]", "fill1_tdata[82]",
    "fill1_tdata[83]", "fill1_tdata[84]", "fill1_tdata[85]",
    "fill1_tdata[86]", "fill1_tdata[87]", "fill1_tdata[88]",
    "fill1_tdata[89]", "fill1_tdata[90]", "fill1_tdata[91]",
    "fill1_tdata[92]", "fill1_tdata[93]", "fill1_tdata[94]",
    "fill1_tdata[95]", "fill1_tdata[96]", "fill1_tdata[97]",
    "fill1_tdata[98]", "fill1_tdata[99]", "fill1_tdata[100]",
    "fill1_tdata[101]", "fill1_tdata[102]", "fill1_tdata[103]",
    "fill1_tdata[104]", "fill1_tdata[105]", "fill1_tdata[106]",
    "fill1_tdata[107]", "fill1_tdata[108]", "fill1_tdata[109]",
    "fill1_tdata[110]", "fill1_tdata[111]", "fill1_tdata[112]",
    "fill1_tdata[113]", "fill1_tdata[114]", "fill1_tdata[115]",
    "fill1_tdata[116]", "fill1_tdata[117]", "fill1_tdata[118]",
    "fill1_tdata[119]", "fill1_tdata[120]", "fill1_tdata[121]",
    "fill1_tdata[122]", "fill1_tdata[123]", "fill1_tdata[124]",
    "fill1_tdata[125]", "fill1_tdata[126]", "fill1_tdata[127]",
    "gw_data[140]", "gw_data[141]", "gw_data[142]", "gw_data[143]",
    "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]",
    "s_axil_awaddr[1]"
]
reason = "fill price, fill identifier and reserved bits, reserved Greeks bits and the byte offset of the word-aligned AXI4-Lite registers, which the specification leaves unused"

[[allow]]
what   = "constant_output"
names  = [
    "hr_tdata[117]", "hr_tdata[118]", "hr_tdata[119]", "hr_tdata[120]",
    "hr_tdata[121]", "hr_tdata[122]", "hr_tdata[123]", "hr_tdata[124]",
    "hr_tdata[125]", "hr_tdata[126]", "hr_tdata[127]", "rq_tkeep[0]",
    "rq_tkeep[1]", "rq_tkeep[2]", "rq_tkeep[3]", "rq_tkeep[4]",
    "rq_tkeep[5]", "rq_tkeep[6]", "rq_tkeep[7]", "s_axil_bresp[0]",
    "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"
]
reason = "reserved report bits read as zero, the first request of every beat is whole (rq_tkeep[7:0] high), and every AXI4-Lite response is OKAY, as the specification gives them"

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

# The scan outputs keep the south edge's budget in functional mode. The
# scan inputs have none there: the SDC bounds them by a set_max_delay from
# the clock edge, because one chain starts in the axil_clk domain.
[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.320]

# Shift mode gives every port a fifth of the scan period
[[timing.port]]
name      = ["scan_in", "scan_out", "fill*", "rq_*", "gw_*", "hr_*", "s_axil_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# 355.320 x 317.790 um, as the floorplan reached it once the band was sized for
# B0's placed rows and the strip was rounded up to whole rows
# (342.360 x 306.720 um at the RTL freeze)
[[goal]]
figure = "die_width_um"
max    = 355.320

[[goal]]
figure = "die_height_um"
max    = 317.790

[[goal]]
figure = "die_area_um2"
max    = 112917.15
