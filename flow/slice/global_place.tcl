# ============================================================================
# global_place.tcl
# Timing-driven global placement ahead of the scan stitch
# ============================================================================

source flow/common/libraries.tcl
source flow/common/stage.tcl

load_stage 3_scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Bands at the macro pins
# ----------------------------------------------------------------------------
# Half-density bands in front of the macro pins leave room for the hold
# buffers that the SRAM inputs need. They shape global placement only and
# are removed before legalization, because taps stand in them.
set band  4.0
set inset 1.5
set bands {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0  [expr {double([$box xMin]) / $dbu}]
    set x1  [expr {double([$box xMax]) / $dbu}]
    set y0  [expr {double([$box yMin]) / $dbu}]
    set y1  [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] eq "MY"} {
        set region [list [expr {$x1 + $inset}] $y0 [expr {min($x1 + $inset + $band, $width)}] $y1]
    } else {
        set region [list [expr {max($x0 - $inset - $band, 0)}] $y0 [expr {$x0 - $inset}] $y1]
    }
    lappend bands [create_blockage -region $region -max_density 50]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# This is the placement that the chains are ordered by, so the later stages
# only legalize and repair it.
global_placement -timing_driven -routability_driven -density 0.65

foreach blockage $bands {
    odb::dbBlockage_destroy $blockage
}

save_stage 4_global
