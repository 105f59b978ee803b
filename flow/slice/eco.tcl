# ============================================================================
# eco.tcl
# Routed timing repair on the extracted slice
# ============================================================================

source flow/common/libraries.tcl
source flow/common/stage.tcl

load_stage 9_route propagated

# The estimates of the earlier stages read hold up to 26 ps better than
# extraction does on the slice's scan and port paths, so the last misses are
# repaired on the routed database by the router's own repair step.
source $::env(LAYOUT_HOOKS)/routed_repair.tcl

save_stage 10_eco
