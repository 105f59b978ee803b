# ============================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# ============================================================================

# The make include passes every input as an environment variable, so the
# same script serves the slice and the top.
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

set top        [setting SYNTH_TOP]
set sources    [setting SYNTH_FILES]
set libraries  [setting SYNTH_LIBS]
set macro_libs [setting SYNTH_MACRO_LIBS]
set sdc        [setting SYNTH_SDC]
set sdc_dir    [setting SYNTH_SDC_DIR]
set netlist    [setting SYNTH_NETLIST]
set reports    [setting SYNTH_REPORTS]
set parameters [setting SYNTH_PARAMETERS]
set boxes      [setting SYNTH_BLACKBOXES]
set dont_use   [setting SYNTH_DONT_USE]
set effort     [setting SYNTH_EFFORT medium]

file mkdir $reports [file dirname $netlist]
set_thread_count [setting SYNTH_THREADS 1]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells first, because the first library sets the time unit (ps).
read_liberty -dont_use $dont_use {*}$libraries {*}$macro_libs
read_lef {*}[setting SYNTH_LEFS]
set_wire_rc -layers {M2 M3 M4 M5}

set_tie_cells -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW]

# A higher price on leakage keeps the share of SLVT cells under the limit.
set_layout_estimate -figures [setting SYNTH_FIGURES]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$sources

# ----------------------------------------------------------------------------
# Register and reset rules
# ----------------------------------------------------------------------------
# Registers keep their source names and polarity, so that equivalence and the
# sign-off register check pair them one to one with the RTL.
set_design_rules -same_polarity -unknown_inputs
set_register_policy keep
set_keep_registers
set_reset_inputs [setting SYNTH_RESETS rst_n]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir $sdc_dir $sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort $effort -stages $reports/stages

report_results                  > $reports/results.txt
report_cell_usage               > $reports/cells.txt
report_estimate -path_count 20  > $reports/estimate.txt
report_checks -path_count 20    > $reports/paths.txt
report_memories                 > $reports/memories.txt
write_netlist $netlist
