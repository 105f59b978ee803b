# ============================================================================
# shift_repair.tcl
# Hold repair in scan shift mode on the routed layout
# ============================================================================

# Shift mode sets no useful setup or limit target at its 10 ns period, so
# only hold is repaired. Limit repairs here had put small buffers on
# functional nets. Shift paths have the whole period for setup, so they take
# a wider hold margin than the functional repair, against the few ps by
# which sign-off's extraction differs from the repair's.
repair_routed_timing \
    -hold_margin  12 \
    -skip_design \
    -skip_layers \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
