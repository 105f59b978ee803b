# ============================================================================
# global_place.tcl
# First global placement, for the scan stitch
# ============================================================================

source flow/common/libraries.tcl
source flow/common/stage.tcl

load_stage 3_scan

# Wire length alone is enough here, because only the flops' places are used,
# to order the chains.
global_placement -density 0.65

save_stage 4_global
