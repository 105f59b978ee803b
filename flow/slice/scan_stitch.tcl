# ============================================================================
# scan_stitch.tcl
# Two scan chains ordered by place
# ============================================================================

source flow/common/libraries.tcl
source flow/common/stage.tcl

load_stage 4_global

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flops by place
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
    }
}
set flops [lsort -real -index 0 $flops]

# The west half of the flops forms chain 0 and the east half chain 1. Each
# chain walks columns 10 um wide, down one and up the next, so it starts and
# ends at the north edge, where its ports are.
set column 10.0
set half   [expr {[llength $flops] / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

proc walk {flops column} {
    set keyed {}
    set west [lindex $flops 0 0]
    foreach flop $flops {
        lassign $flop x y inst
        set index [expr {int(($x - $west) / $column)}]
        set along [expr {$index % 2 ? $y : -$y}]
        lappend keyed [list $index $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Each SI takes the QN of the flop before it, so the chains invert at every
# stage. The port buffer that synthesis left on scan_out is turned from the
# tie cell to the last flop.
foreach chain {0 1} {
    set order [walk [lindex $chains $chain] $column]
    set from  [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $from
        set from [[$inst findITerm QN] getNet]
    }

    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer   [[lindex [$port_net getITerms] 0] getInst]
    set input    [$buffer findITerm A]
    set tie_net  [$input getNet]
    $input disconnect
    $input connect $from
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "Chain $chain: [llength $order] flops"
}

save_stage 5_stitch
