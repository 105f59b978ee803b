# ============================================================================
# clock_tree.tcl
# Clock insertion delay and spread, one level and corner
# ============================================================================

source [file join [file dirname [info script]] arrival.tcl]

set level    $::env(CLOCK_LEVEL)
set corner   $::env(CLOCK_CORNER)
set revision $::env(CLOCK_REVISION)
set sdc_file $::env(CLOCK_SDC)
set slices   $::env(CLOCK_SLICES)
set srams    $::env(CLOCK_SRAMS)
set label    [expr {$level eq "slice" ? "slice" : "$level $revision"}]
set title    "clock tree $label $corner"

proc stop {message} {
  puts "FAIL  $message"
  puts "$::title: FAIL"
  exit 1
}

if {$level ni {slice top flat}} {
  stop "CLOCK_LEVEL must be slice, top or flat, not $level"
}

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------
# The top alone takes the slice as its abstract and timing view, as sign-off
# does. The flat view links the slice netlist under every instance.
set netlists {}
set views    {}
switch $level {
  slice {
    set design   hda_slice
    set netlists [list $::env(CLOCK_SLICE_NETLIST)]
    set spefs    [list {} $::env(CLOCK_SLICE_SPEF)]
  }
  top {
    set design   hda_top
    set netlists [list $::env(CLOCK_TOP_NETLIST)]
    set views    [list $::env(CLOCK_SLICE_LEF) $::env(CLOCK_SLICE_VIEW)]
    set spefs    [list {} $::env(CLOCK_TOP_SPEF)]
  }
  flat {
    set design   hda_top
    set netlists [list $::env(CLOCK_TOP_NETLIST) $::env(CLOCK_SLICE_NETLIST)]
    set spefs    [list {} $::env(CLOCK_TOP_SPEF)]
    foreach instance $::env(CLOCK_SPEF_SLICES) {
      lappend spefs $instance $::env(CLOCK_SLICE_SPEF)
    }
  }
}

if {[llength $::env(CLOCK_LIBS)] == 0} {
  stop "no Liberty is given for the corner $corner"
}
set missing 0
foreach file [concat $::env(CLOCK_LEFS) $::env(CLOCK_LIBS) $views $sdc_file $netlists [dict values $spefs]] {
  if {![file readable $file]} {
    puts "FAIL  missing input $file"
    incr missing
  }
}
if {$missing > 0} {
  stop "$missing inputs missing"
}

# ----------------------------------------------------------------------------
# Libraries, netlists and constraints
# ----------------------------------------------------------------------------
foreach lef [concat $::env(CLOCK_LEFS) [lrange $views 0 0]] {
  read_lef $lef
}
foreach lib [concat $::env(CLOCK_LIBS) [lrange $views 1 1]] {
  read_liberty $lib
}
if {[catch {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {$level eq "flat"} {
    link_design -hier $design
  } else {
    link_design $design
  }
} error]} {
  stop "$design does not link from $netlists: $error"
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} error]} {
  stop "cannot read $sdc_file: $error"
}
set_propagated_clock [all_clocks]

# Read after the constraints, because a load set later is not timed until
# the parasitics are read again.
dict for {instance spef} $spefs {
  if {$instance eq ""} {
    set failed [catch {read_spef $spef} error]
  } else {
    set failed [catch {read_spef -path $instance $spef} error]
  }
  if {$failed} {
    stop "cannot read $spef [expr {$instance eq "" ? "" : "for $instance"}]: $error"
  }
}

# A clock net without parasitics would give its sinks a short and even
# arrival, so every driver in a clock network must be annotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "no count of unannotated drivers in: [string range $annotation 0 200]"
}
set clock_drivers {}
foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  if {$pin eq ""} {
    stop "the unannotated driver $name is not found"
  }
  if {[sta::is_clock $pin]} {
    lappend clock_drivers $name
  }
}
puts [format "%-28s %-28s %6d" $title "unannotated drivers" $unannotated]
puts [format "%-28s %-28s %6d" $title "  in a clock network" [llength $clock_drivers]]
if {[llength $clock_drivers] > 0} {
  stop "[llength $clock_drivers] clock drivers have no parasitics, such as [lrange $clock_drivers 0 2]"
}

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------
set sram_instances [instances_of $srams]
set clocks [lmap clock [all_clocks] {get_name $clock}]

# Interfaces of the top by port name. The scan ports carry no data in
# functional mode, and the resets enter synchronizers.
set interfaces {
  clk      fill    {fill0_* fill1_*}
  clk      requote {rq_*}
  clk      greeks  {gw_*}
  clk      hedge   {hr_*}
  axil_clk axil    {s_axil_*}
}

# Each group is a clock, a name and its sink pins
set groups {}
foreach clock $clocks {
  set sinks [clock_sinks $clock]

  set registers [dict create]
  set memories  [dict create]
  dict for {instance pins} $sinks {
    if {[dict exists $sram_instances $instance] || $instance in $slices} {
      continue
    }
    dict set registers [inside_slice $instance $slices] $instance $pins
  }
  dict for {instance unused} $sram_instances {
    foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
      if {[sta::is_clock $pin] && [carries_clock $clock $pin]} {
        dict lappend memories [inside_slice $instance $slices] $pin
      }
    }
  }
  set top_registers [expr {[dict exists $registers ""] ? [concat {*}[dict values [dict get $registers ""]]] : {}}]
  set top_memories  [expr {[dict exists $memories ""] ? [dict get $memories ""] : {}}]

  switch $level {
    slice {
      lappend groups $clock "registers"           $top_registers
      lappend groups $clock "SRAM clock pins"     $top_memories
      lappend groups $clock "registers and SRAMs" [concat $top_registers $top_memories]
      continue
    }
    top {
      set prefix ""
    }
    flat {
      set prefix "top "
    }
  }

  lappend groups $clock "${prefix}registers" $top_registers

  set port_pins {}
  set port_sinks [expr {[dict exists $registers ""] ? [dict get $registers ""] : {}}]
  foreach {interface_clock interface patterns} $interfaces {
    if {$interface_clock ne $clock} {
      continue
    }
    set ports [lmap port [get_ports $patterns] {
      if {[get_name $port] in {s_axil_aclk s_axil_aresetn}} continue
      set port
    }]
    set pins [concat {*}[lmap instance [port_registers $port_sinks $ports] {dict get $port_sinks $instance}]]
    lappend groups $clock "${prefix}port registers, $interface" $pins
    lappend port_pins {*}$pins
  }
  lappend groups $clock "${prefix}port registers" [lsort -unique $port_pins]

  if {$clock ne "clk"} {
    continue
  }
  lappend groups $clock "${prefix}SRAM clock pins" $top_memories
  if {$level eq "top"} {
    lappend groups $clock "slice clock pins" [get_pins [lmap slice $slices {string cat $slice /clk}]]
    continue
  }
  set every_register $top_registers
  foreach slice $slices {
    set slice_registers [expr {[dict exists $registers $slice] ? [concat {*}[dict values [dict get $registers $slice]]] : {}}]
    set slice_memories  [expr {[dict exists $memories $slice] ? [dict get $memories $slice] : {}}]
    lappend groups $clock "$slice registers"       $slice_registers
    lappend groups $clock "$slice SRAM clock pins" $slice_memories
    lappend every_register {*}$slice_registers
  }
  lappend groups $clock "all registers" $every_register
}

# ----------------------------------------------------------------------------
# Insertion delay of each group
# ----------------------------------------------------------------------------
# Arrivals count from the clock's edge at the source, the port's driver and
# any source latency included, midway between early and late.
set figures [dict create]
foreach {clock group pins} $groups {
  if {[llength $pins] == 0} {
    stop "the group $group of $clock is empty"
  }
  set times [lmap pin $pins {clock_arrival $clock $pin}]
  set low   [tcl::mathfunc::min {*}$times]
  set high  [tcl::mathfunc::max {*}$times]
  set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set figures $clock $group [list $mean [expr {$high - $low}]]
  puts [format "clock tree %-9s %-3s %-9s %-34s %6d %8.1f %8.1f %8.1f %8.1f" \
      $label $corner $clock $group [llength $pins] $low $mean $high [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# Clock budgets
# ----------------------------------------------------------------------------
set budgets {}
if {$corner eq $::env(CLOCK_BUDGET_CORNER)} {
  switch $level {
    slice {
      lappend budgets clk "registers and SRAMs" 0 mean   $::env(CLOCK_SLICE_MEAN_MAX)
      lappend budgets clk "registers and SRAMs" 1 spread $::env(CLOCK_SLICE_SPREAD_MAX)
    }
    flat {
      foreach clock $clocks {
        lappend budgets $clock "top port registers" 0 mean $::env(CLOCK_PORT_MEAN_MAX)
      }
    }
  }
}

set failures 0
foreach {clock group index figure limit} $budgets {
  set value [lindex [dict get $figures $clock $group] $index]
  set verdict [expr {$value <= $limit ? "ok  " : "FAIL"}]
  puts [format "%s  %s %s %s %s %.1f ps, budget %.1f ps" $verdict $label $clock $group $figure $value $limit]
  if {$value > $limit} {
    incr failures
  }
}

if {$failures > 0} {
  puts "$title: FAIL"
  exit 1
}
puts "$title: PASS"
exit 0
