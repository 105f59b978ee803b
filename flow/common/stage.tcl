# ============================================================================
# stage.tcl
# Load and save procedures of the layout stages
# ============================================================================

# Every stage starts from the database of the one before, so that any stage
# can be rerun alone.
proc load_stage {name} {
    read_db $::env(LAYOUT_DIR)/$name.odb
    read_sdc $::env(LAYOUT_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
    write_db  $::env(LAYOUT_DIR)/$name.odb
    write_def $::env(LAYOUT_DIR)/$name.def
}
