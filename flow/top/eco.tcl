# ============================================================================
# eco.tcl
# Routed timing repair on the extracted top, fillers
# ============================================================================

set stage_input  7_route
set both_corners 1
set tree_built   1
source [file join [file dirname [info script]] load.tcl]

file mkdir $results/reports

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# ----------------------------------------------------------------------------
# Output budgets as sign-off times them
# ----------------------------------------------------------------------------
# The sign-off timer gives an output's path no common-path credit against its
# reference pin, so the tree's derate and the axil_clk source latency range
# count in full there. This timer gives the credit (up to 150 ps at the
# AXI4-Lite outputs), so each output's delays are moved by the credit of its
# worst path, and the repair below sees the sign-off slack.
proc output_slack {port side} {
  set path [find_timing_paths -to $port -path_delay $side]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

set output_ports [get_ports -filter "direction == output"]
foreach side {max min} {
  foreach port $output_ports {
    set slack($side,[get_full_name $port]) [output_slack $port $side]
  }
}
sta::set_crpr_enabled 0
foreach side {max min} {
  foreach port $output_ports {
    set name [get_full_name $port]
    set bare [output_slack $port $side]
    if {$bare ne "" && $slack($side,$name) ne ""} {
      set credit($side,$name) [expr {max(0.0, $slack($side,$name) - $bare)}]
    }
  }
}
sta::set_crpr_enabled 1

set budgets $results/reports/eco_budgets.sdc
write_sdc $budgets
set source [open $budgets]
set moved 0
while {[gets $source line] >= 0} {
  if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
          $line -> value clock side reference port]} {
    if {[string match "set_output_delay *" $line]} {
      error "output budget not understood: $line"
    }
    continue
  }
  if {![info exists credit($side,$port)] || $credit($side,$port) == 0.0} {
    continue
  }
  set shift [expr {$side eq "max" ? $credit($side,$port) : -$credit($side,$port)}]
  set_output_delay [expr {$value + $shift}] -clock [get_clocks $clock] -$side -add_delay \
    -reference_pin [get_pins $reference] [get_ports $port]
  incr moved
}
close $source
puts [format "Output budgets moved by the common-path credit: %d" $moved]
foreach port {s_axil_rvalid rq_tvalid} {
  puts [format "%s: credit %.1f ps setup, %.1f ps hold" $port $credit(max,$port) $credit(min,$port)]
}

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# The repairs before routing leave hold misses on the scan shift paths and
# the AXI4-Lite ports, and the scan_en tree's slew grows once it is routed.
# Case analysis holds scan_en constant, which hides its slew and the shift
# paths from repair, so it is lifted for the repair rounds. scan_mode stays
# held, because with it free the scan outputs' paths read about -237 ps in
# functional timing and the repair judged its rounds by them.
unset_case_analysis [get_ports scan_en]
source $::env(LAYOUT_HOOKS)/routed_repair.tcl
set_case_analysis 0 [get_ports scan_en]

write_stage 8_eco
