# ============================================================================
# stage.tcl
# Load and save procedures of the layout stages
# ============================================================================

# Every stage starts from the database of the one before, so that any stage
# can be rerun alone. Stages after the clock tree load with propagated clocks,
# and the port budgets then count from the tree's mean arrival.
proc load_stage {name {clocks ideal}} {
    read_db $::env(LAYOUT_DIR)/$name.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    set ::clock_tree_built [expr {$clocks eq "propagated"}]
    if {$::clock_tree_built} {
        estimate_parasitics -placement
    }
    read_sdc $::env(LAYOUT_SDC)
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc save_stage {name} {
    write_db      $::env(LAYOUT_DIR)/$name.odb
    write_def     $::env(LAYOUT_DIR)/$name.def
    write_verilog $::env(LAYOUT_DIR)/$name.v
}
