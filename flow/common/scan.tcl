# ============================================================================
# scan.tcl
# Scan flip-flop swap and chain stitch procedures
# ============================================================================

# Each DFFHQNx<n> has a scan twin SDFHx<n> of the same flavour with the same
# QN polarity. The twin takes the flop's name, so registers still pair with
# the RTL, and its SI pin stays open until the chains are stitched.
proc scan_swap {block enable} {
    set db      [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
            continue
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $twin $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "Scan flops swapped in: $swapped"
    return $swapped
}

# Flops in columns of the given width, down one column and up the next, so
# that a chain over an even number of columns starts and ends at the edge
# where its ports are (north or south).
proc scan_walk {flops column edge} {
    set keyed {}
    set west  [lindex $flops 0 0]
    set first [expr {$edge eq "north" ? -1 : 1}]
    foreach flop $flops {
        lassign $flop x y inst
        set index [expr {int(($x - $west) / $column)}]
        set along [expr {$index % 2 ? -$first * $y : $first * $y}]
        lappend keyed [list $index $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# The scan flops are split into chains by x, west to east, and each chain is
# ordered by scan_walk. Each SI takes the QN of the flop before it, so the
# chains invert at every stage. The port buffer that synthesis left on each
# scan output is turned from its tie cell to the chain's end. A chain never
# ends on the first stage of a synchronizer, which would leave a crossing
# into the scan output.
proc scan_stitch {block chains first_port column edge report_file} {
    set dbu   [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
        }
    }
    set flops [lsort -real -index 0 $flops]
    set size  [expr {int(ceil(double([llength $flops]) / $chains))}]

    set report [open $report_file w]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port  [expr {$first_port + $chain}]
        set group [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set order [scan_walk $group $column $edge]
        if {[regexp {sync_stage\\?\[0} [[lindex $order end] getName]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }

        set from [[$block findBTerm "scan_in\[$port\]"] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $from
            set from [[$inst findITerm QN] getNet]
        }

        # In functional mode the scan output stays low, as the RTL ties it,
        # so the last flop reaches the port buffer through an AND with
        # scan_mode.
        set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
        set buffer   [[lindex [$port_net getITerms] 0] getInst]
        set input    [$buffer findITerm A]
        set tie_net  [$input getNet]
        regexp {_ASAP7_75t_(\w+)$} [[$buffer getMaster] getName] -> vt
        set gate     [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_$vt] scan_out_gate_$port]
        set gate_net [odb::dbNet_create $block scan_out_gated_$port]
        [$gate findITerm A] connect $from
        [$gate findITerm B] connect [$block findNet scan_mode]
        [$gate findITerm Y] connect $gate_net
        $gate setLocation {*}[$buffer getLocation]
        $gate setPlacementStatus PLACED
        $input disconnect
        $input connect $gate_net
        if {[llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
        puts "Chain $port: [llength $order] flops"
        puts $report "chain $port [llength $order] scan_in\[$port\] scan_out\[$port\]"
    }
    close $report
}
