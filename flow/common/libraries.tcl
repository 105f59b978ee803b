# ============================================================================
# libraries.tcl
# Technology, cell and macro views for a layout stage
# ============================================================================

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}

# Weak cells, flops without a scan twin and falling-edge scan flops stay out
# of every repair. The rising-edge scan flops stay free, so that repair can
# size them and change their flavour.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFASRHQN* DFFL* ICG*}
