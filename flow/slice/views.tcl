# ============================================================================
# views.tcl
# Slice abstract and one corner's timing view
# ============================================================================

# A session loads one corner only. With several loaded, the fast view would
# take the slow corner's clock-to-output and hide hold misses at the top.
source flow/common/libraries.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(LAYOUT_DIR)

read_db $views/final.odb

# ----------------------------------------------------------------------------
# Constraints without the port driver or the mode
# ----------------------------------------------------------------------------
# The driving cell would be counted into every arc of the view, and the top
# drives each pin with its own cells anyway. The scan controls are left free,
# so that one view carries the scan-in, scan-enable and scan-out arcs that the
# top times in shift mode besides the functional ones.
set source [open $::env(LAYOUT_SDC)]
set target [open $views/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
    set words [string trimleft $line]
    if {[string match "set_driving_cell*" $words]} {
        continue
    }
    if {[string match "set_case_analysis*scan_*" $words]} {
        continue
    }
    puts $target $line
}
close $source
close $target

set ::clock_tree_built 1
read_spef $views/final.spef
read_sdc  $views/views_$corner.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name hda_slice_$corner -cell_name hda_slice $views/hda_slice_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The abstract is written once, with the slow view. Every layer but M6 is
# closed over the slice, M5 up to its pins. M6 keeps the shapes of the slice's own straps
# and wires, so that the top can route east to west over the slices on the
# free M6 tracks, because the band alone has too few tracks for the buses
# that cross it. SYMMETRY lets the top place mirrored copies.
if {$corner eq $::env(VIEW_ABSTRACT_CORNER)} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set outline [format "%.3f %.3f %.3f %.3f" \
        [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

    # The pins stand on M5 at the north edge, 84 nm deep, so the M5 cover
    # stops 0.15 um short of that edge to leave them open.
    set below_pins [format "%.3f %.3f %.3f %.3f" \
        [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu - 0.15}]]

    write_abstract_lef -bloat_factor 1 $views/hda_slice.raw.lef
    set source [open $views/hda_slice.raw.lef]
    set target [open $views/hda_slice.lef w]
    set in_obs 0
    set keep   0
    foreach line [split [read $source] "\n"] {
        set words [string trim $line]
        if {$words eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $words eq "END"} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^LAYER (\S+) ;} $words -> layer]} {
            set keep [expr {$layer eq "M6"}]
            puts $target $line
            if {$layer eq "M5"} {
                puts $target "      RECT $below_pins ;"
            } elseif {!$keep} {
                puts $target "      RECT $outline ;"
            }
            continue
        } elseif {$in_obs && !$keep} {
            continue
        }
        puts $target $line
        if {[string match "*CLASS BLOCK*" $line]} {
            puts $target "  SYMMETRY X Y ;"
        }
    }
    close $source
    close $target
    file delete $views/hda_slice.raw.lef
}
