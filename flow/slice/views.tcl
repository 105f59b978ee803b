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
# Insertion delay
# ----------------------------------------------------------------------------
# The view gives the top only the earliest and latest register, so the mean
# arrival over the registers and SRAM clock pins is written beside it. The
# top balances its own registers against that mean.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
}
set count [llength $arrivals]
set mean  [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
set insertion [open $views/hda_slice_$corner.insertion w]
puts $insertion [format "sinks %d\nmin %.1f\nmean %.1f\nmax %.1f" $count \
    [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
close $insertion

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The abstract is written once, with the slow view. Every layer but M6 is
# closed over the slice, M5 up to its pins. M6 keeps the shapes of the slice's
# own straps and wires, so that the top can route east to west over the
# slices on the free M6 tracks, because the band alone has too few tracks for
# the buses that cross it. SYMMETRY lets the top place mirrored copies.
#
# The pins stand on M5 at the north edge, 84 nm deep, and the M5 cover stops
# 0.15 um short of that edge to leave them open. In that strip the slice's own
# M5 wires and its V5 cuts are written as they are, so that the top's router
# keeps its spacing to them (M5 vertical spacing and V5 spacing). Wires on a
# pin's track belong to the pin's own net and are left out, because the top's
# wire ends on the pin, and an obstruction under that end reads as an
# end-of-line keep-out fault in the routing check.
proc view_same_track {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1}
}

# Shapes on one layer that reach above y_from: the vias' boxes on it and,
# with wires set, the wire segments too, each as the layout draws them
proc view_via_cuts {cut_layer y_from {wires 0}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cuts  {}
    set itr   [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            $itr begin $wire
            while {[$itr next $shape]} {
                if {![$shape isVia]} {
                    set layer [$shape getTechLayer]
                    if {$wires && $layer ne "NULL" && [$layer getName] eq $cut_layer &&
                        [$shape yMax] > $y_from} {
                        lappend cuts [list \
                            [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}] \
                            [expr {double([$shape xMax]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
                    }
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$shape getVia]
                }
                set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ne $cut_layer} {
                        continue
                    }
                    # The shape's box is centred on the via's origin for the
                    # symmetric vias that the router uses.
                    if {$cy + [$box yMax] > $y_from} {
                        lappend cuts [list \
                            [expr {double($cx + [$box xMin]) / $dbu}] [expr {double($cy + [$box yMin]) / $dbu}] \
                            [expr {double($cx + [$box xMax]) / $dbu}] [expr {double($cy + [$box yMax]) / $dbu}]]
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set via [$sbox getTechVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$sbox getBlockVia]
                }
                lassign [$sbox getViaXY] cx cy
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ne $cut_layer} {
                        continue
                    }
                    if {$cy + [$box yMax] > $y_from} {
                        lappend cuts [list \
                            [expr {double($cx + [$box xMin]) / $dbu}] [expr {double($cy + [$box yMin]) / $dbu}] \
                            [expr {double($cx + [$box xMax]) / $dbu}] [expr {double($cy + [$box yMax]) / $dbu}]]
                    }
                }
            }
        }
    }
    return $cuts
}

if {$corner eq $::env(VIEW_ABSTRACT_CORNER)} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set die_top [expr {double([$die yMax]) / $dbu}]
    set strip   [expr {$die_top - 0.15}]
    set outline [format "%.3f %.3f %.3f %.3f" \
        [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set below_pins [format "%.3f %.3f %.3f %.3f" \
        [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] $strip]


    write_abstract_lef -bloat_factor 1 $views/hda_slice.raw.lef
    set source [open $views/hda_slice.raw.lef]
    set lines  [split [read $source] "\n"]
    close $source

    # The pins' M5 shapes
    set pin_rects {}
    set in_port 0
    set port_layer ""
    foreach line $lines {
        set words [string trim $line]
        if {$words eq "PORT"} {
            set in_port 1
        } elseif {$in_port && $words eq "END"} {
            set in_port 0
        } elseif {$in_port && [regexp {^LAYER (\S+) ;} $words -> port_layer]} {
        } elseif {$in_port && $port_layer eq "M5" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $words -> x0 y0 x1 y1]} {
            lappend pin_rects [list $x0 $y0 $x1 $y1]
        }
    }

    # V5 cuts within 0.1 um of the strip, the deck's V5 spacing being 33 nm.
    # A cut on a pin's track is the pin net's own and is left out, since the
    # top's router may drop its cut on the same spot.
    set v5_cuts {}
    foreach cut [view_via_cuts V5 [expr {round(($strip - 0.1) * $dbu)}]] {
        set on_pin_track 0
        foreach pin $pin_rects {
            if {[view_same_track $cut $pin]} {
                set on_pin_track 1
                break
            }
        }
        if {!$on_pin_track} {
            lappend v5_cuts $cut
        }
    }

    # The slice's own M5 shapes that reach into the strip, wires and the M5
    # boxes of vias alike, as the layout draws them. The raw abstract gives a
    # wire without the end extension and the via box at its end, and the
    # top's router once ended a wire 20 nm short of such an end (M5.S.2 at
    # the top's deck, run R40).
    set m5_strip {}
    foreach shape [view_via_cuts M5 [expr {round($strip * $dbu)}] 1] {
        set on_pin_track 0
        foreach pin $pin_rects {
            if {[view_same_track $shape $pin]} {
                set on_pin_track 1
                break
            }
        }
        if {!$on_pin_track && $shape ni $m5_strip} {
            lappend m5_strip $shape
        }
    }

    set target [open $views/hda_slice.lef w]
    set in_obs 0
    set layer  ""
    foreach line $lines {
        set words [string trim $line]
        if {$words eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $words eq "END"} {
            set in_obs 0
            if {[llength $v5_cuts] > 0} {
                puts $target "      LAYER V5 ;"
                foreach cut $v5_cuts {
                    puts $target [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$cut]
                }
            }
        } elseif {$in_obs && [regexp {^LAYER (\S+) ;} $words -> layer]} {
            puts $target $line
            if {$layer eq "M5"} {
                puts $target "      RECT $below_pins ;"
                foreach shape $m5_strip {
                    puts $target [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$shape]
                }
            } elseif {$layer ne "M6"} {
                puts $target "      RECT $outline ;"
            }
            continue
        } elseif {$in_obs && $layer eq "M6"} {
        } elseif {$in_obs && $layer eq "M5"} {
            # The strip's shapes are written above, as drawn
            continue
        } elseif {$in_obs} {
            continue
        }
        puts $target $line
        if {[string match "*CLASS BLOCK*" $line]} {
            puts $target "  SYMMETRY X Y ;"
        }
    }
    close $target
    file delete $views/hda_slice.raw.lef
    puts "Abstract: [llength $pin_rects] M5 pin shapes, [llength $m5_strip] M5 shapes and [llength $v5_cuts] V5 cuts kept in the pin strip"
}
