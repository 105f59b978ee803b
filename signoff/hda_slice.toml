# ============================================================================
# hda_slice.toml
# Sign-off configuration of the slice partition
# ============================================================================
include = "signoff/hda_slice.limits.toml"
design  = "designs/hda_slice.json"
patience = 2

[files]
synth = "build/flow/synth/hda_slice/synth.v"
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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped and chains stitched after placement"
