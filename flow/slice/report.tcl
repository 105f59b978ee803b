# ============================================================================
# report.tcl
# Placed timing at SS and utilization
# ============================================================================

source flow/common/libraries.tcl
source flow/common/stage.tcl

load_stage 6_place
estimate_parasitics -placement

set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 1 > $reports/6_place.summary.rpt
report_tns -digits 1              >> $reports/6_place.summary.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
    > $reports/6_place.endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
    > $reports/6_place.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place.electrical.rpt

# Worst paths by start, end, logic depth and share of wire, one line each
set table [open $reports/6_place.depth.rpt w]
puts $table [format "%-8s %-6s %-70s %s" slack depth start end]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $path_end points]
    set cells  {}
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            lappend cells [get_property [get_property $pin instance] ref_name]
        }
    }
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set end   [get_full_name [get_property [lindex $points end] pin]]
    puts $table [format "%-8.1f %-6d %-70s %s" [get_property $path_end slack] [llength $cells] $start $end]
}
close $table

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
report_design_area >> $reports/6_place.summary.rpt
