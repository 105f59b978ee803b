# ============================================================================
# flat_timing.tcl
# Top and slices timed flat, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] arrival.tcl]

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
set srams         $::env(FLAT_SRAMS)
set title         "flat timing $revision $mode $corner"

proc stop {message} {
  puts "FAIL  $message"
  puts "$::title: FAIL"
  exit 1
}

# One SPEF for each slice instance, in the order of the instances, where
# FLAT_SLICE_SPEFS lists them (the slices extracted with the top's wires
# over each). Otherwise the one slice SPEF serves all four.
set slice_spefs [lrepeat [llength $slices] $slice_spef]
if {[info exists ::env(FLAT_SLICE_SPEFS)] && $::env(FLAT_SLICE_SPEFS) ne ""} {
  set slice_spefs $::env(FLAT_SLICE_SPEFS)
  if {[llength $slice_spefs] != [llength $slices]} {
    stop "[llength $slice_spefs] slice SPEFs for the [llength $slices] slices $slices"
  }
}

if {$clocks ni {propagated ideal}} {
  stop "FLAT_CLOCKS must be propagated or ideal, not $clocks"
}

if {[llength $::env(FLAT_LIBS)] == 0} {
  stop "no Liberty is given for the corner $corner"
}
set missing 0
foreach file [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $sdc_file $top_netlist $top_spef $slice_netlist [lsort -unique $slice_spefs]] {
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
# Placed views have no tree yet and are timed with ideal clocks, so their
# port budgets count from the clock edge.
set ::clock_tree_built [expr {$clocks eq "propagated"}]

# Port delays that name a reference register are kept as the SDC issues
# them, to be set again against the top's port registers below.
set referenced {}
proc record_port_delay {command operation} {
  if {"-reference_pin" in $command} {
    lappend ::referenced $command
  }
}
trace add execution set_input_delay  enter record_port_delay
trace add execution set_output_delay enter record_port_delay
if {[catch {read_sdc $sdc_file} error]} {
  stop "cannot read $sdc_file: $error"
}
trace remove execution set_input_delay  enter record_port_delay
trace remove execution set_output_delay enter record_port_delay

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
foreach instance $slices spef $slice_spefs {
  if {[catch {read_spef -path $instance $spef} error]} {
    stop "cannot read $spef for $instance: $error"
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
# Port budgets against the top's port registers
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, as in
# sign-off's timing of the top, where each slice is its timing view and only
# the top's registers have a clock. In the flat view the SDC's helper also
# sees every slice register and SRAM clock pin, and picks one of those as
# the reference. Each port delay that names a reference is therefore set
# again, against the register nearest the mean arrival over the top's port
# registers of its clock (the top's registers that those ports reach or are
# driven from).

# Reference pins of the port delays as the timer holds them
proc written_references {} {
  set file [file tempfile path flat_timing.sdc]
  close $file
  write_sdc $path
  set source [open $path]
  set pins [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $source]]
  close $source
  file delete $path
  lmap {match pin} $pins {set pin}
}

if {$::clock_tree_built} {
  if {[llength $referenced] == 0} {
    stop "no port delay in $sdc_file names a reference register"
  }
  set before [written_references]
  set sram_instances [instances_of $srams]

  set ports [dict create]
  set sdc_reference [dict create]
  foreach command $referenced {
    set clock [lindex $command [expr {[lsearch -exact $command -clock] + 1}]]
    dict set sdc_reference $clock [lindex $command [expr {[lsearch -exact $command -reference_pin] + 1}]]
    dict lappend ports $clock {*}[lindex $command end]
  }

  set reference [dict create]
  dict for {clock clock_ports} $ports {
    set top_sinks [dict create]
    dict for {instance pins} [clock_sinks $clock] {
      if {[inside_slice $instance $slices] eq "" && ![dict exists $sram_instances $instance]} {
        dict set top_sinks $instance $pins
      }
    }
    set registers [port_registers $top_sinks [lsort -unique $clock_ports]]
    if {[llength $registers] == 0} {
      stop "the ports of $clock reach no register of the top"
    }
    set times [dict create]
    foreach instance $registers {
      foreach pin [dict get $top_sinks $instance] {
        dict set times $pin [clock_arrival $clock $pin]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set ranked [lmap {pin time} $times {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin
    dict set reference $clock $pin

    set helper [dict get $sdc_reference $clock]
    puts [format "%-22s %-22s %8.1f ps  %s" $title "sdc reference $clock" [clock_arrival $clock $helper] [get_full_name $helper]]
    puts [format "%-22s %-22s %8.1f ps  mean of %d port registers" $title "port mean $clock" $mean [dict size $times]]
    puts [format "%-22s %-22s %8.1f ps  %s" $title "port reference $clock" [dict get $times $pin] $name]
  }

  foreach command $referenced {
    set clock [lindex $command [expr {[lsearch -exact $command -clock] + 1}]]
    set at    [expr {[lsearch -exact $command -reference_pin] + 1}]
    if {[catch {{*}[lreplace $command $at $at [dict get $reference $clock]]} error]} {
      stop "cannot set [lrange $command 0 end-1] again: $error"
    }
  }

  # The timer must hold exactly as many referenced delays as before, each
  # against a port register.
  set after [written_references]
  set chosen [lmap pin [dict values $reference] {get_full_name $pin}]
  set stray [lsort -unique [lmap pin $after {if {$pin in $chosen} continue; set pin}]]
  if {[llength $after] != [llength $before] || [llength $stray] > 0} {
    stop "the port delays were not all set again: [llength $before] referenced before, [llength $after] after, others [lrange $stray 0 2]"
  }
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

foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    puts [format "%-22s %-22s %8.1f ps  %s -> %s" $title "worst $check" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# ----------------------------------------------------------------------------
# Endpoint slacks
# ----------------------------------------------------------------------------
# Written only where FLAT_SLACKS names a file, so that two runs can be
# compared endpoint by endpoint.
if {[info exists ::env(FLAT_SLACKS)] && $::env(FLAT_SLACKS) ne ""} {
  figure "hold TNS" [total_negative_slack -min]
  set endpoints [sta::endpoints]
  if {[llength $endpoints] == 0} {
    stop "the timer lists no endpoint"
  }
  set slack_file [open $::env(FLAT_SLACKS) w]
  puts $slack_file "endpoint\tsetup_ps\thold_ps"
  foreach pin $endpoints {
    set row [list [get_full_name $pin]]
    foreach property {slack_max slack_min} {
      set slack [get_property $pin $property]
      lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e15 ? [format %.2f $slack] : "-"}]
    }
    puts $slack_file [join $row "\t"]
  }
  close $slack_file
  puts [format "%-22s %-22s %8d" $title "endpoints written" [llength $endpoints]]
}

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
