# ============================================================================
# libraries.tcl
# Technology, cell and macro views for a layout stage
# ============================================================================

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}

# Stages from the clock tree on repair hold at the fast corner too. The SRAMs
# have one view, which serves both corners.
if {[info exists ::env(LAYOUT_LIBS_FAST)] && $::env(LAYOUT_LIBS_FAST) ne ""} {
    define_corners slow fast
    foreach lib $::env(LAYOUT_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(LAYOUT_LIBS_FAST) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LAYOUT_LIBS) {
        read_liberty $lib
    }
}

# Weak cells, flops without a scan twin and falling-edge scan flops stay out
# of every repair. The rising-edge scan flops stay free, so that repair can
# size them and change their flavour.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFASRHQN* DFFL* ICG*}
