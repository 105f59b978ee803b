# ============================================================================
# check_views.tcl
# Abstract and timing view linked into a wrapper
# ============================================================================

set level  $::env(CHECK_LEVEL)
set cell   $::env(CHECK_CELL)
set corner $::env(CHECK_CORNER)
set out    $::env(CHECK_OUT)
set title  "views $level $corner"

proc stop {message} {
  puts "FAIL  $::title: $message"
  puts "$::title: FAIL"
  exit 1
}

foreach file [list $::env(CHECK_TECH_LEF) $::env(CHECK_LEF) $::env(CHECK_LIB)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# ----------------------------------------------------------------------------
# Abstract and timing view
# ----------------------------------------------------------------------------
if {[catch {
  read_lef $::env(CHECK_TECH_LEF)
  read_lef $::env(CHECK_LEF)
  read_liberty $::env(CHECK_LIB)
} error]} {
  stop "the views do not read: $error"
}

set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL" || $master eq ""} {
  stop "the abstract has no macro $cell"
}
set lib_cell [get_lib_cells -quiet */$cell]
if {[llength $lib_cell] != 1} {
  stop "the timing view has [llength $lib_cell] cells named $cell"
}

# Signal pins of the abstract against the view's ports
set pins [dict create]
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins [$term getName] [string tolower [$term getIoType]]
}
set faults 0
dict for {name direction} $pins {
  set port [get_lib_pins -quiet [get_full_name $lib_cell]/$name]
  if {$port eq ""} {
    puts "FAIL  $title: pin $name of the abstract is missing from the timing view"
    incr faults
    continue
  }
  set view_direction [get_property $port direction]
  if {$view_direction ne $direction} {
    puts "FAIL  $title: pin $name is $direction in the abstract and $view_direction in the timing view"
    incr faults
  }
}
foreach port [get_lib_pins -quiet [get_full_name $lib_cell]/*] {
  set name [get_property $port name]
  if {![dict exists $pins $name]} {
    puts "FAIL  $title: port $name of the timing view is no pin of the abstract"
    incr faults
  }
}
if {$faults > 0} {
  stop "$faults pins differ between the abstract and the timing view"
}

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------
# Every pin of the block goes to a port of the same name and width.
set buses [dict create]
dict for {name direction} $pins {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set bus_direction $base $direction
  } else {
    dict set buses $name {}
    dict set bus_direction $name $direction
  }
}
set declarations {}
set connections {}
foreach name [lsort [dict keys $buses]] {
  set indices [dict get $buses $name]
  set range ""
  if {[llength $indices] > 0} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $bus_direction $name] ${range}$name;"
  lappend connections "    .$name\($name\)"
}
set wrapper $out/${cell}_wrapper.v
set file [open $wrapper w]
puts $file "module ${cell}_wrapper ([join [lsort [dict keys $buses]] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $cell u_block ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file

if {[catch {
  read_verilog $wrapper
  link_design ${cell}_wrapper
} error]} {
  stop "the wrapper does not link: $error"
}
set instance [get_cells -quiet u_block]
if {$instance eq "" || [get_property $instance ref_name] ne $cell} {
  stop "the wrapper's block is not linked to the timing view"
}

# ----------------------------------------------------------------------------
# Timing through the view
# ----------------------------------------------------------------------------
set clocks {}
foreach {name period} $::env(CHECK_CLOCKS) {
  if {[get_ports -quiet $name] eq ""} {
    stop "no clock port $name"
  }
  create_clock -name $name -period $period [get_ports $name]
  lappend clocks $name
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clocks} {
    lappend data_inputs $port
  }
}
set_input_delay  0 -clock [lindex $clocks 0] $data_inputs
set_output_delay 0 -clock [lindex $clocks 0] [all_outputs]

set report $out/views_$corner.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# The wrapper's delays are nominal, so only the presence of timed paths is
# judged, not their slack.
foreach {check delay} {setup max hold min} {
  set slack [worst_slack -$delay]
  if {![string is double -strict $slack] || abs($slack) > 1e15} {
    stop "no $check path is timed through the view"
  }
  set ends [llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]]
  puts [format "%-22s %-10s %8d endpoints timed" $title $check $ends]
}
set arcs [llength [get_timing_edges -of_objects $instance]]
if {$arcs == 0} {
  stop "the view gives the block no timing arcs"
}
puts [format "%-22s %-10s %8d pins, %d arcs" $title linked [dict size $pins] $arcs]
puts "$title: PASS"
exit 0
