# ============================================================================
# final.tcl
# Top extraction, final netlist and routed timing reports
# ============================================================================

set stage_input  10_vt
set both_corners 1
set tree_built   1
source [file join [file dirname [info script]] load.tcl]

set reports $results/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef  $results/final.spef

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 1 >  $reports/final.summary.rpt
report_tns         -max -digits 1 >> $reports/final.summary.rpt
report_worst_slack -min -digits 1 >> $reports/final.summary.rpt
report_tns         -min -digits 1 >> $reports/final.summary.rpt

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
  > $reports/final.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
  > $reports/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.electrical.rpt
report_clock_skew > $reports/final.skew.rpt
report_clock_latency > $reports/final.latency.rpt
check_antennas -report_file $reports/final.antenna.rpt
report_design_area > $reports/final.area.rpt

write_db      $results/final.odb
write_def     $results/final.def
write_verilog $results/final.v
