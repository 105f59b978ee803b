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

# Clock arrival of a rising edge at a pin for one corner, midway between
# early and late, as the port budgets take it
proc clock_arrival {clock pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin] in corner $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {clock pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $clock $pin $corner]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Clock pins of the registers that an input port reaches through logic
proc port_registers {port} {
    set block [ord::get_db_block]
    set found {}
    foreach pin [get_fanout -from [get_ports $port] -endpoints_only] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || ![string match *DFF* [[$inst getMaster] getName]] &&
            ![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && $clock_pin ni $found} {
            lappend found $clock_pin
        }
    }
    return $found
}

# Clock pins of the registers that drive output ports through logic
proc output_registers {ports} {
    set block [ord::get_db_block]
    set found {}
    foreach pin [get_fanin -to [get_ports $ports] -startpoints_only] {
        if {[string match */CLK [get_full_name $pin]]} {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL"} {
                lappend found [$inst findITerm CLK]
            }
        }
    }
    return [lsort -unique $found]
}

# The net at the head of the buffers above a clock net: the output of the
# root select or of the clock gate that the net lies behind
proc clock_branch_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Nets of the buffer tree below a net, not through clock gates
proc tree_nets {root} {
    set nets  {}
    set queue [list $root]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Groups of at most size pins and at most span um across, split in halves
# across the longer extent
proc pin_groups {pins size span} {
    if {[llength $pins] <= 1} {
        return [list $pins]
    }
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $size && max($x_span, $y_span) <= [ord::microns_to_dbu $span]} {
        return [list $pins]
    }
    set keyed {}
    foreach pin $pins x $xs y $ys {
        lappend keyed [list [expr {$x_span >= $y_span ? $x : $y}] $pin]
    }
    set sorted [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [pin_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                   [pin_groups [lrange $sorted $half end] $size $span]]
}

# Buffers left without loads, and their nets, are taken out up the tree.
proc remove_idle_buffers {nets} {
    set block [ord::get_db_block]
    set queue $nets
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        puts "Removed idle tree buffer [$driver getName]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        lappend queue $input
    }
}

# The given register clock pins are moved, in groups of at most size and
# at most 25 um across, to leaf buffers of their own. Each leaf buffer is driven from the tree net
# within reach um of its group, and behind the same root select or clock
# gate as the group, that brings the group's mean arrival closest to the
# mean arrival of the clock's registers at every corner. Returns the leaf
# buffers.
set ::aligned_buffers 0

proc align_registers {clock pins master_name size reach corners} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set reach  [ord::microns_to_dbu $reach]

    foreach corner $corners {
        set target($corner) [mean_clock_arrival $clock $corner]
    }

    # Registers are grouped only with others behind the same gate
    set branches {}
    foreach pin $pins {
        dict lappend branches [[clock_branch_root [$pin getNet]] getName] $pin
    }
    set groups {}
    dict for {name branch_pins} $branches {
        set candidates($name) [tree_nets [$block findNet $name]]
        foreach group [pin_groups $branch_pins $size 25] {
            lappend groups [list $name $group]
        }
    }

    set buffers {}
    set emptied {}
    foreach entry $groups {
        lassign $entry branch group
        incr ::aligned_buffers
        set index  [expr {$::aligned_buffers - 1}]
        set buffer [odb::dbInst_create $block $master ${clock}_aligned_buffer_$index]
        set net    [odb::dbNet_create $block ${clock}_aligned_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net

        set sum_x 0
        set sum_y 0
        foreach pin $group {
            lassign [$pin getAvgXY] found x y
            incr sum_x [expr {int($x)}]
            incr sum_y [expr {int($y)}]
            set old [$pin getNet]
            if {$old ni $emptied} {
                lappend emptied $old
            }
            $pin disconnect
            $pin connect $net
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED

        set sta_pins [lmap pin $group {get_pins [[$pin getInst] getName]/CLK}]
        set best ""
        set best_gap 1e9
        foreach candidate $candidates($branch) {
            if {$candidate in $emptied || [$candidate getName] eq [$net getName]} {
                continue
            }
            set driver ""
            foreach iterm [$candidate getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                continue
            }
            lassign [$driver getAvgXY] found dx dy
            if {abs($dx - $x) + abs($dy - $y) > $reach} {
                continue
            }
            [$buffer findITerm A] connect $candidate
            estimate_parasitics -placement
            set gap 0.0
            foreach corner $corners {
                set offset [expr {[mean_arrival $clock $sta_pins $corner] - $target($corner)}]
                set gap [expr {max($gap, abs($offset))}]
            }
            [$buffer findITerm A] disconnect
            if {$gap < $best_gap} {
                set best_gap $gap
                set best $candidate
            }
        }
        if {$best eq ""} {
            error "no tree net within reach of the group of [$buffer getName]"
        }
        [$buffer findITerm A] connect $best
        puts [format "%s: %d registers from %s, %.1f ps from the mean arrival" \
                [$buffer getName] [llength $group] [$best getName] $best_gap]
        lappend buffers $buffer
    }
    remove_idle_buffers $emptied
    estimate_parasitics -placement
    return $buffers
}

# ----------------------------------------------------------------------------
# Planned tree of the slice
# ----------------------------------------------------------------------------
# Mean location of a list of instance terminals
proc pin_centroid {pins} {
    set x_sum 0.0
    set y_sum 0.0
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    set count [llength $pins]
    return [list [expr {int($x_sum / $count)}] [expr {int($y_sum / $count)}]]
}

proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc place_at {inst location} {
    lassign $location x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A large clock driver draws its current through the rails to the nearest
# strap, and at the slice's root that alone dropped 1.7% of the supply. Given
# the sites over one strap layer's straps (strap_sites), a driver stands on
# the one nearest its location instead.
proc place_over_strap {inst location sites} {
    if {![llength $sites]} {
        place_at $inst $location
        return
    }
    lassign $location px py
    set half [expr {[[$inst getMaster] getWidth] / 2}]
    set best ""
    set best_distance 1e18
    foreach site $sites {
        lassign $site x y
        set distance [expr {abs($x + $half - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $site
        }
    }
    lassign $best x y orient
    $inst setOrient $orient
    place_at $inst [list $x $y]
}

# A clock gate whose registers spread wider than one leaf cluster would need
# a tree of its own below it, two stages deep. Each gate is copied once for
# each cluster instead, and each copy stands at its cluster and drives it
# directly. The copies share the gate's enable and test enable. Each copy is
# sized to its cluster, one drive step for every step registers, so that
# small clusters are not clocked early.
proc split_clock_gates {size span masters step} {
    set block  [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set copies 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set index 0
        foreach group [pin_groups [net_sinks $output] $size $span] {
            set drive  [expr {min(([llength $group] + $step - 1) / $step, [llength $masters]) - 1}]
            set master [[ord::get_db] findMaster [lindex $masters $drive]]
            if {$index == 0} {
                set cell $gate
                $cell swapMaster $master
            } else {
                set cell [odb::dbInst_create $block $master [$gate getName]_leaf$index]
                set net  [odb::dbNet_create $block [$output getName]_leaf$index]
                $net setSigType CLOCK
                foreach pin {CLK ENA SE} {
                    [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                [$cell findITerm GCLK] connect $net
                foreach pin $group {
                    $pin connect $net
                }
                incr copies
            }
            place_at $cell [pin_centroid $group]
            incr index
        }
    }
    puts "Clock gates: [llength $gates], leaf copies: $copies"
}

# Registers on the root net itself are grouped behind buffers, which stand in
# for the clock gates' delay.
proc buffer_free_registers {net size span master_name prefix} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set pins {}
    foreach pin [net_sinks $net] {
        if {[string match SDF* [[[$pin getInst] getMaster] getName]]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        return
    }
    set index 0
    foreach group [pin_groups $pins $size $span] {
        set cell [odb::dbInst_create $block $master ${prefix}_buffer_$index]
        set leaf [odb::dbNet_create $block ${prefix}_$index]
        $leaf setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $leaf
        foreach pin $group {
            $pin connect $leaf
        }
        place_at $cell [pin_centroid $group]
        incr index
    }
    puts "Free registers: [llength $pins] behind $index buffers"
}

# Each SRAM gets a buffer of its own on the net that it came from, at the
# level of the clock gates. A buffer at the pin lands at the end of a row beside the macro
# halo, where the rails may run several microns to the first strap, and its
# current then drops over 1% of the supply along them, so it is placed over
# the nearest strap of the given layer.
proc buffer_sram_clocks {pins master_name strap_layer} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set sites  [strap_sites $block $master $strap_layer]
    set by_inst {}
    foreach entry $pins {
        dict lappend by_inst [[[lindex $entry 0] getInst] getName] [lindex $entry 0]
    }
    set index 0
    dict for {name iterms} $by_inst {
        foreach entry $pins {
            if {[lindex $entry 0] eq [lindex $iterms 0]} {
                set net [lindex $entry 1]
            }
        }
        set cell [odb::dbInst_create $block $master sram_clock_buffer_$index]
        set leaf [odb::dbNet_create $block sram_clock_$index]
        $leaf setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $leaf
        foreach iterm $iterms {
            $iterm connect $leaf
        }
        lassign [pin_centroid $iterms] px py
        set location [list $px $py R0]
        set best 1e18
        foreach site $sites {
            lassign $site x y
            set distance [expr {abs($x + [$master getWidth] / 2 - $px) + abs($y - $py)}]
            if {$distance < $best} {
                set best $distance
                set location $site
            }
        }
        lassign $location x y orient
        $cell setOrient $orient
        place_at $cell [list $x $y]
        incr index
    }
}

# One level of drivers above the sinks of a net. The sinks are clustered,
# each cluster gets a buffer at its centroid, and the buffers become the
# net's sinks.
proc add_tree_level {net size span master_name prefix {strap_layer ""}} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set sinks  [net_sinks $net]
    set sites  {}
    if {$strap_layer ne ""} {
        set sites [strap_sites $block $master $strap_layer]
    }
    set index 0
    foreach group [pin_groups $sinks $size $span] {
        set cell [odb::dbInst_create $block $master ${prefix}_$index]
        set leaf [odb::dbNet_create $block ${prefix}_net_$index]
        $leaf setSigType CLOCK
        foreach pin $group {
            $pin connect $leaf
        }
        [$cell findITerm Y] connect $leaf
        [$cell findITerm A] connect $net
        place_over_strap $cell [pin_centroid $group] $sites
        incr index
    }
    puts "$prefix: $index drivers over [llength $sinks] sinks"
}

# ----------------------------------------------------------------------------
# Planned distribution of the top
# ----------------------------------------------------------------------------
# The first buffer of a clock port stands in the given row, on the site
# nearest its pin. A port buffer that is already the pin's only load is moved
# and resized.
proc entry_buffer {port master_name row_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set bterm  [$block findBTerm $port]
    set net    [$bterm getNet]
    set loads  [net_sinks $net]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set cell [[lindex $loads 0] getInst]
        $cell swapMaster $master
    } else {
        set cell  [odb::dbInst_create $block $master clock_entry_$port]
        set trunk [odb::dbNet_create $block ${port}_entry]
        foreach load $loads {
            $load connect $trunk
        }
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $trunk
    }
    foreach row [$block getRows] {
        if {[$row getName] eq $row_name} {
            break
        }
    }
    if {[$row getName] ne $row_name} {
        error "no row $row_name"
    }
    set rbox [$row getBBox]
    set step [[$row getSite] getWidth]
    set box  [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
    set x [expr {[$rbox xMin] + round(double($x - [$rbox xMin]) / $step) * $step}]
    set clear [expr {[ord::microns_to_dbu 1.0] / $step * $step}]
    set x [expr {max([$rbox xMin] + $clear, min($x, [$rbox xMax] - $clear - [$master getWidth]))}]
    $cell setOrient [$row getOrient]
    place_at $cell [list $x [$rbox yMin]]
    $cell setPlacementStatus FIRM
    set_dont_touch [get_cells [$cell getName]]
    return [[$cell findITerm Y] getNet]
}

# The output net of a cell
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives no net"
}

# A buffer driving the given loads, fed from net, at a location
proc buffer_loads {net loads master_name name location} {
    set block [ord::get_db_block]
    set cell  [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set leaf  [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    foreach load $loads {
        $load connect $leaf
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $leaf
    place_at $cell $location
    return $cell
}

# The four slice clock pins hang on an H of their own from the root select:
# one buffer at the centre of the band and one arm buffer between the two
# slices of each column, level with it.
proc slice_clock_branch {root_net pins master_name centre_master centre_y} {
    set block [ord::get_db_block]
    set columns {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        dict lappend columns $x $pin
    }
    set arms {}
    set index 0
    dict for {x column} $columns {
        set arm [buffer_loads $root_net $column $master_name slice_clock_arm_$index [list $x $centre_y]]
        lappend arms [$arm findITerm A]
        incr index
    }
    lassign [pin_centroid $arms] x
    set centre [buffer_loads $root_net $arms $centre_master slice_clock_centre [list $x $centre_y]]
    return $centre
}

# A chain of count buffers between net and its given loads, beside the first
# load. Returns the chain's last net.
proc delay_loads {net loads master_name count prefix} {
    lassign [[lindex $loads 0] getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
        set cell [buffer_loads $net $loads $master_name ${prefix}_$index [list $x $y]]
        set loads [list [$cell findITerm A]]
    }
}

# Mean arrival at the slow corner over clock pins, by sta pin
proc mean_pin_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Along the band the sinks' drivers are fed by a binary tree that halves its
# span at each level, so that every path from the root has the same wire
# lengths: the root stands at the middle of the sinks' span, each child at
# the middle of its half, for levels levels. All nodes stand at height y.
proc band_tree {net levels master_name root_master prefix y {strap_layer ""}} {
    set sinks [net_sinks $net]
    set sites {}
    if {$strap_layer ne ""} {
        set sites [strap_sites [ord::get_db_block] [[ord::get_db] findMaster $master_name] $strap_layer]
    }
    set xs {}
    foreach pin $sinks {
        lassign [$pin getAvgXY] found x
        lappend xs $x
    }
    set low  [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set root [buffer_loads $net $sinks $root_master ${prefix}_root [list [expr {($low + $high) / 2}] $y]]
    place_over_strap $root [list [expr {($low + $high) / 2}] $y] $sites
    band_split [output_net $root] $low $high $levels $master_name $prefix $y $sites
}

proc band_split {net low high levels master_name prefix y sites} {
    if {$levels == 0} {
        return
    }
    set middle [expr {($low + $high) / 2}]
    foreach side {0 1} from [list $low $middle] to [list $middle $high] {
        set loads {}
        foreach pin [net_sinks $net] {
            lassign [$pin getAvgXY] found x
            if {[string match ${prefix}_* [[$pin getInst] getName]]} {
                continue
            }
            if {($side == 0 && $x < $middle) || ($side == 1 && $x >= $middle)} {
                lappend loads $pin
            }
        }
        if {![llength $loads]} {
            continue
        }
        set name ${prefix}_${levels}_[expr {($from + $to) / 2}]
        set cell [buffer_loads $net $loads $master_name $name [list [expr {($from + $to) / 2}] $y]]
        place_over_strap $cell [list [expr {($from + $to) / 2}] $y] $sites
        band_split [output_net $cell] $from $to [expr {$levels - 1}] $master_name $prefix $y $sites
    }
}

# A cell fixed on the row site nearest a location, ahead of legalization
proc place_on_site {inst x y} {
    set block [ord::get_db_block]
    set best ""
    set best_distance 1e18
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] - [[$inst getMaster] getWidth]} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $row
        }
    }
    if {$best eq ""} {
        error "no row under ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for [$inst getName]"
    }
    set box  [$best getBBox]
    set step [[$best getSite] getWidth]
    $inst setOrient [$best getOrient]
    $inst setLocation [expr {[$box xMin] + round(double($x - [$box xMin]) / $step) * $step}] [$box yMin]
    $inst setPlacementStatus FIRM
}
