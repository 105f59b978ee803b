# ============================================================================
# timing.tcl
# Hand-off timing reports, one mode and corner
# ============================================================================

set cell    $::env(HANDOFF_CELL)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set out     $::env(HANDOFF_OUT)
set title   "[file tail $out] $mode $corner"

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The port budgets count from the tree's mean arrival at this corner, which
# the constraints measure on the extracted wires as they are read. The
# parasitics are read again afterwards, because port loads set by the
# constraints are timed only once the parasitics are read after them.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set reports $out/reports
file mkdir $reports
set stem $reports/timing_${mode}_$corner

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $stem.hold.rpt

# The summary is the make target, so it is renamed into place only once
# every figure is in.
set summary [open $stem.summary.tmp w]
puts $summary [format "%-14s %s" level [file tail $out]]
puts $summary [format "%-14s %s" mode $mode]
puts $summary [format "%-14s %s" corner $corner]
foreach {name value} [list \
    "setup WNS" [worst_slack -max] "setup TNS" [total_negative_slack -max] \
    "hold WNS"  [worst_slack -min] "hold TNS"  [total_negative_slack -min]] {
  if {![string is double -strict $value] || abs($value) > 1e15} {
    close $summary
    puts "FAIL  $title: $name is not a number ($value), no path is timed"
    exit 1
  }
  puts $summary [format "%-14s %10.1f ps" $name $value]
  puts [format "%-28s %-10s %10.1f ps" $title $name $value]
}
foreach {name delay} {"setup ends" max "hold ends" min} {
  set count 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.0001] {
    incr count
  }
  puts $summary [format "%-14s %10d failing" $name $count]
}
close $summary
file rename -force $stem.summary.tmp $stem.summary.rpt

# ----------------------------------------------------------------------------
# Mode constraints, resolved
# ----------------------------------------------------------------------------
# The source constraints take their port reference from a helper of the
# sign-off tools, which picks the register nearest the mean clock arrival.
# The setup corner's session writes a copy without the helper, with each
# reference resolved to its register, so that the copy reads in any timer.
if {$corner eq $::env(HANDOFF_SDC_CORNER)} {
  set source [open $::env(HANDOFF_SDC)]
  set lines  [split [read $source] "\n"]
  close $source

  set target [open $out/$cell.$mode.sdc w]
  puts $target "# Resolved from $::env(HANDOFF_SDC) at $corner on [file tail $::env(HANDOFF_ODB)]"
  set resolved 0
  foreach line $lines {
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
      continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
      set reference [at_mean_arrival $clock]
      if {![dict exists $reference -reference_pin]} {
        puts "FAIL  $title: no reference register for $clock"
        exit 1
      }
      set pin [get_full_name [dict get $reference -reference_pin]]
      puts $target "${indent}set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      incr resolved
      continue
    }
    if {[string match "*at_mean_arrival*" $line] || [string match "*mean_clock_arrival*" $line]} {
      puts "FAIL  $title: cannot resolve the line: $line"
      exit 1
    }
    puts $target $line
  }
  close $target
  puts [format "%-28s %-10s %10d references resolved" $title sdc $resolved]
}
