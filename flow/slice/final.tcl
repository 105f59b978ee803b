# ============================================================================
# final.tcl
# Extraction, final netlist and routed timing reports
# ============================================================================

source flow/common/libraries.tcl
source flow/common/stage.tcl

load_stage 10_eco propagated

set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LAYOUT_DIR)/final.spef
read_spef  $::env(LAYOUT_DIR)/final.spef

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
check_antennas -report_file $reports/final.antenna.rpt
report_design_area > $reports/final.area.rpt

write_db      $::env(LAYOUT_DIR)/final.odb
write_def     $::env(LAYOUT_DIR)/final.def
write_verilog $::env(LAYOUT_DIR)/final.v
