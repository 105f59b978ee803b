# ============================================================================
# flat_timing.tcl
# Top and slices timed flat, one mode and corner
# ============================================================================

set revision      $::env(FLAT_REVISION)
set mode          $::env(FLAT_MODE)
set corner        $::env(FLAT_CORNER)
set sdc_file      $::env(FLAT_SDC)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef    $::env(FLAT_SLICE_SPEF)
set slices        $::env(FLAT_SLICE_INSTANCES)
set path_count    $::env(FLAT_PATHS)
set clocks        $::env(FLAT_CLOCKS)
set title         "flat timing $revision $mode $corner"

proc stop {message} {
  puts "FAIL  $message"
  puts "$::title: FAIL"
  exit 1
}

if {$clocks ni {propagated ideal}} {
  stop "FLAT_CLOCKS must be propagated or ideal, not $clocks"
}

if {[llength $::env(FLAT_LIBS)] == 0} {
  stop "no Liberty is given for the corner $corner"
}
set missing 0
foreach file [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $sdc_file $top_netlist $top_spef $slice_netlist $slice_spef] {
  if {![file readable $file]} {
    puts "FAIL  missing input $file"
    incr missing
  }
}
if {$missing > 0} {
  stop "$missing inputs missing"
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# Only this corner's Liberty is loaded. The SRAM views are typical only and
# serve both corners.
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# The slice is linked as its netlist, never as its timing view, so that
# paths inside it are timed against the top's clock tree.
if {[catch {
  read_verilog $top_netlist
  read_verilog $slice_netlist
  link_design -hier hda_top
} error]} {
  stop "hda_top does not link from $top_netlist and $slice_netlist: $error"
}

# Every cell but taps, fillers and decaps needs a timing view, or paths
# through it would go untimed without a word.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] [$master getType]
}
dict for {name type} $masters {
  if {$type ni {CORE_WELLTAP CORE_SPACER} && [get_lib_cells -quiet */$name] eq ""} {
    stop "$name has no timing view at $corner"
  }
}

# The linker gives each copy of the slice module a name of its own.
set found {}
foreach instance [get_cells $slices] {
  if {![string match hda_slice* [get_property $instance ref_name]]} {
    stop "[get_full_name $instance] is a [get_property $instance ref_name], not a slice"
  }
  lappend found [get_full_name $instance]
}
if {[llength $found] != [llength $slices]} {
  stop "the top holds [llength $found] of the slices $slices"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets are taken against the mean arrival of the built tree. Placed
# views have no tree yet and are timed with ideal clocks.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
if {[catch {read_sdc $sdc_file} error]} {
  stop "cannot read $sdc_file: $error"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts [format "%-22s %-22s %8s" $title "clocks" $clocks]

# The top's constraints derate only its own SRAMs. The slice's SRAM views
# are typical only as well and take the same doubled derate.
set slice_memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $slice_memories
set_timing_derate -late  1.10 -cell_delay $slice_memories

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Read after the constraints, because a load set later is not timed until
# the parasitics are read again.
if {[catch {read_spef $top_spef} error]} {
  stop "cannot read $top_spef: $error"
}
foreach instance $slices {
  if {[catch {read_spef -path $instance $slice_spef} error]} {
    stop "cannot read $slice_spef for $instance: $error"
  }
}

# A driver with no parasitics is harmless where it has no load or no timed
# path (unused outputs and input bits, tie cells). One on a timed path means
# that a SPEF does not fit its netlist.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "no count of unannotated drivers in: [string range $annotation 0 200]"
}
set timed {}
foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  if {$pin eq ""} {
    stop "the unannotated driver $name is not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e15} {
    lappend timed $name
  }
}
puts [format "%-22s %-22s %8d" $title "unannotated drivers" $unannotated]
puts [format "%-22s %-22s %8d" $title "  on timed paths" [llength $timed]]
if {[llength $timed] > 0} {
  stop "[llength $timed] drivers on timed paths have no parasitics, such as [lrange $timed 0 2]"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc figure {name value} {
  if {![string is double -strict $value] || abs($value) > 1e15} {
    stop "$name is not a number ($value): no path is timed"
  }
  puts [format "%-22s %-22s %8.1f ps" $::title $name $value]
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
figure "setup WNS" $setup_wns
figure "setup TNS" $setup_tns
figure "hold WNS"  $hold_wns

# ----------------------------------------------------------------------------
# Paths across a slice boundary
# ----------------------------------------------------------------------------
set boundary [get_pins -quiet [lmap instance $slices {string cat $instance /*}]]
if {[llength $boundary] == 0} {
  stop "the slices show no boundary pins"
}

proc side {pin} {
  foreach instance $::slices {
    if {[string first $instance/ [get_full_name $pin]] == 0} {
      return $instance
    }
  }
  return top
}

foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -through $boundary -path_delay $delay \
      -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    stop "no $check path crosses a slice boundary"
  }
  foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    puts [format "%-22s %-22s %8.1f ps  %s -> %s  (%s to %s)" $title "crossing $check" \
        [get_property $path slack] [get_full_name $start] [get_full_name $end] [side $start] [side $end]]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failures 0
foreach {name value} [list "setup WNS" $setup_wns "hold WNS" $hold_wns] {
  if {$value < 0} {
    puts [format "FAIL  %s %.1f ps" $name $value]
    incr failures
  }
}
if {$failures > 0} {
  puts "$title: FAIL"
  exit 1
}
puts "$title: PASS"
exit 0
