# ============================================================================
# cts.tcl
# Planned clock tree and post-tree repair
# ============================================================================

source flow/common/libraries.tcl
source flow/common/stage.tcl
source flow/common/clock.tcl

load_stage 6_place

set block [ord::get_db_block]
set clk   [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------------
# Leaf level
# ----------------------------------------------------------------------------
# The tree is built by hand in three levels of drivers above the clock gates,
# which drive their registers directly. The tree builder grew an H-tree six
# stages deep, with two more below each gate.
set sram_pins [sram_clock_pins $block {}]

split_clock_gates     20 20 ICGx4_ASAP7_75t_L 20
buffer_free_registers $clk 20 20 BUFx4_ASAP7_75t_L clock_free
buffer_sram_clocks    $sram_pins BUFx16f_ASAP7_75t_L M5

# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------
add_tree_level $clk 14 30  BUFx16f_ASAP7_75t_L clock_leaf   M5
add_tree_level $clk 8  70  BUFx24_ASAP7_75t_L  clock_branch M5
add_tree_level $clk 16 200 BUFx24_ASAP7_75t_L  clock_root   M5
detailed_placement
global_connect

# The pin, root and branch nets run up to 70 um, so they get double width
# and spacing on the two upper layers.
create_ndr -name clock_trunk -width {M5:M6 *2} -spacing {M5:M6 *2}
set trunks [list clk]
foreach net [$block getNets] {
    if {[regexp {^clock_(root|branch)_net_} [$net getName]]} {
        lappend trunks [$net getName]
    }
}
foreach name $trunks {
    assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers M5-M6 [get_nets $trunks]

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# The constraints are read again with the tree built, so that port budgets
# count from its mean arrival.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

estimate_parasitics -placement
report_clock_latency
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold  -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

save_stage 7_cts
