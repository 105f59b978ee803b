# ============================================================================
# clock.tcl
# SRAM clock pins moved from the root to tree leaves
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops around them. Their clock pins are taken off the
# clock net before the tree is built and joined to the tree grown from the
# net that they came from afterwards.
proc sram_clock_pins {block skip_masters} {
    set pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] in $skip_masters} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                lappend pins [list $iterm [$iterm getNet]]
                $iterm disconnect
            }
        }
    }
    return $pins
}

# Leaf nets below a root: nets that reach scan flops, found through the
# buffers and inverters of the tree but not through clock gates.
proc tree_leaves {root} {
    set leaves {}
    set queue  [list $root]
    set seen   {}
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                set is_leaf 1
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Row sites centred on the power net's straps of one layer: {x y orient} of
# the lower left corner of a cell of the given master.
proc strap_sites {block master layer} {
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "POWER"} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                    lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
                }
            }
        }
    }

    set width [$master getWidth]
    set sites {}
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set step [[$row getSite] getWidth]
        foreach strap $straps {
            lassign $strap x bottom top
            if {$bottom > [$box yMin] || $top < [$box yMax]} {
                continue
            }
            set left [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $step) * $step}]
            if {$left >= [$box xMin] && $left + $width <= [$box xMax]} {
                lappend sites [list $left [$box yMin] [$row getOrient]]
            }
        }
    }
    return $sites
}

# Each SRAM gets a buffer of its own beside its clock pins, driven from the
# net that feeds the nearest leaf buffer, so that it is clocked at the same
# depth as the flops without loading their leaf net.
#
# Several SRAM buffers on that net overload its tree buffer, and the
# registers of the leaves below it are then clocked over 20 ps late. Each
# such tree buffer is therefore copied beside itself, on the same input net,
# and the copy drives the SRAM buffers alone.
#
# A buffer at the pin lands at the end of a row beside the macro halo, where
# the rails may run several microns to the first strap, and its current then
# drops over 1% of the supply along them. Given a strap layer, each buffer
# is placed over the nearest strap of that layer instead.
proc hang_sram_clocks {pins buffer_master {strap_layer ""}} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set copies {}
    set by_inst {}
    set sites {}
    if {$strap_layer ne ""} {
        set sites [strap_sites $block $master $strap_layer]
    }
    foreach entry $pins {
        lassign $entry iterm root
        dict lappend by_inst [[$iterm getInst] getName] $entry
    }

    set count 0
    dict for {name entries} $by_inst {
        lassign [lindex $entries 0] iterm root
        lassign [$iterm getAvgXY] found px py
        set best ""
        set best_distance 1e18
        foreach net [tree_leaves $root] {
            set driver [net_driver $net]
            if {$driver eq ""} {
                continue
            }
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $driver
            }
        }
        if {$best eq ""} {
            error "no leaf of [$root getName] for $name"
        }
        set parent [[[$best getInst] findITerm A] getNet]
        set parent_driver [net_driver $parent]
        if {$parent_driver ne "" && [string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
            if {![dict exists $copies [$parent getName]]} {
                set original [$parent_driver getInst]
                set copy [odb::dbInst_create $block [$original getMaster] sram_clock_driver_[dict size $copies]]
                set copy_net [odb::dbNet_create $block sram_clock_tap_[dict size $copies]]
                $copy_net setSigType CLOCK
                [$copy findITerm A] connect [[$original findITerm A] getNet]
                [$copy findITerm Y] connect $copy_net
                lassign [$original getLocation] x y
                $copy setLocation $x $y
                $copy setPlacementStatus PLACED
                puts "[$parent getName] SRAM buffers -> [$copy getName], a copy of [$original getName]"
                dict set copies [$parent getName] $copy_net
            }
            set parent [dict get $copies [$parent getName]]
        }

        set buffer [odb::dbInst_create $block $master sram_clock_buffer_$count]
        set net    [odb::dbNet_create $block sram_clock_$count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        foreach entry $entries {
            [lindex $entry 0] connect $net
        }
        set location [list [expr {int($px)}] [expr {int($py)}] R0]
        set site_distance 1e18
        foreach site $sites {
            lassign $site x y
            set distance [expr {abs($x + [$master getWidth] / 2 - $px) + abs($y - $py)}]
            if {$distance < $site_distance} {
                set site_distance $distance
                set location $site
            }
        }
        lassign $location x y orient
        $buffer setOrient $orient
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "$name clock pins -> sram_clock_buffer_$count at ($x, $y), beside [[$best getInst] getName]"
        incr count
    }
}

# Mean clock arrival at the registers of one clock, at the slow corner
proc mean_register_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "no registers found on clock $clock"
    }
    return [expr {$total / $count}]
}

# The first cell behind a clock port that is no tree buffer (the clock
# multiplexer at the root), found through the tree's buffers.
proc root_cell {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        set next [$output getNet]
                    }
                }
            } else {
                return $inst
            }
        }
        if {$next eq ""} {
            error "no root cell behind $port"
        }
        set net $next
    }
}

# A chain of buffers between a root cell's output and the tree behind it,
# placed beside the root cell. Returns the last buffer.
proc delay_root {root master_name count} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set tree [$iterm getNet]
        }
    }
    set head [odb::dbNet_create $block [$root getName]_delay_head]
    $head setSigType CLOCK
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $head
        }
    }
    lassign [$root getLocation] x y
    set from $head
    for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [odb::dbInst_create $block $master [$root getName]_delay_$stage]
        [$buffer findITerm A] connect $from
        if {$stage == $count - 1} {
            set to $tree
        } else {
            set to [odb::dbNet_create $block [$root getName]_delay_net_$stage]
            $to setSigType CLOCK
        }
        [$buffer findITerm Y] connect $to
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set from $to
    }
    return $buffer
}
