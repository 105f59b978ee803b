# ============================================================================
# scan_stitch.tcl
# Two scan chains ordered by place
# ============================================================================

source flow/common/libraries.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl

load_stage 4_global

# The west half of the flops forms chain 0 and the east half chain 1. Each
# walks columns 10 um wide and starts and ends at the north edge, where the
# slice's pins are.
file mkdir $::env(LAYOUT_DIR)/reports
scan_stitch [ord::get_db_block] 2 0 10.0 north $::env(LAYOUT_DIR)/reports/scan_chains.rpt
global_connect

save_stage 5_stitch
