# ============================================================================
# flat_timing_scan_out.sdc
# Shift mode with slice 0's scan outputs held to 50 ps
# ============================================================================

source constraints/hda_top.shift.sdc

# No hop from a slice register across the band fits in 50 ps, so the flat
# check must fail on these paths.
set_max_delay 50 -through [get_pins u_slice0/scan_out*]
