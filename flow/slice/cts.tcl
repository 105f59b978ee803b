# ============================================================================
# cts.tcl
# Clock tree, SRAM clocks and post-tree repair
# ============================================================================

source flow/common/libraries.tcl
source flow/common/stage.tcl
source flow/common/clock.tcl

load_stage 6_place

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
set sram_pins [sram_clock_pins $block {}]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The platform's clock wire values are those of a thin layer. The tree is
# routed on M5 and above, so it is estimated with M5.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -buf_list       {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf       BUFx24_ASAP7_75t_L \
    -max_skew       20 \
    -max_sink_slew  45

# ----------------------------------------------------------------------------
# SRAMs onto the leaves
# ----------------------------------------------------------------------------
hang_sram_clocks $sram_pins BUFx12_ASAP7_75t_L M5
global_connect

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# The constraints are read again with the tree built, so that port budgets
# count from its mean arrival.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold  -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

save_stage 7_cts
