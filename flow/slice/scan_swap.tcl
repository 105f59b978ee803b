# ============================================================================
# scan_swap.tcl
# Replace every flip-flop by its scan twin
# ============================================================================

source flow/common/libraries.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl

load_stage 2_pdn

set block [ord::get_db_block]
scan_swap $block [$block findNet scan_en]
global_connect

save_stage 3_scan
