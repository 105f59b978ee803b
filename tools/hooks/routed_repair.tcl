# ============================================================================
# routed_repair.tcl
# Timing repair on the extracted routed layout
# ============================================================================

# Each round repairs setup, hold and limits on extracted parasitics, routes
# the changed nets and extracts again; rounds that lose are taken back.
repair_routed_timing \
    -setup_margin 2 \
    -hold_margin  4 \
    -more_rounds \
    -all_gains \
    -design_args  {-slew_margin 20 -cap_margin 10} \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
