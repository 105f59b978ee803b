# ============================================================================
# arrival.tcl
# Clock arrivals at registers, SRAMs and port registers
# ============================================================================

# The caller defines stop, which prints the failure and ends the session.

# Rising arrival of a clock at a pin in ps, midway between early and late
# as the port budgets take it
proc clock_arrival {clock pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    stop "no rising $clock arrival is read at [get_full_name $pin]: [string trim $text]"
  }
  expr {($early + $late) / 2.0}
}

proc carries_clock {clock pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  string match "*($clock ^)*" $text
}

proc instance_name {pin_name} {
  string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

# Names of the instances whose master matches one of the patterns
proc instances_of {patterns} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        dict set found [$inst getName] 1
        break
      }
    }
  }
  return $found
}

# Clock pins of the edge-triggered cells of one clock, by instance name.
# The SRAMs are among them.
proc clock_sinks {clock} {
  set sinks [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    dict lappend sinks [instance_name [get_full_name $pin]] $pin
  }
  return $sinks
}

# Instances among the sinks that an input port reaches or that drive an
# output port
proc port_registers {sinks ports} {
  set found [dict create]
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only]
    } else {
      set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
      set instance [instance_name [get_full_name $pin]]
      if {[dict exists $sinks $instance]} {
        dict set found $instance 1
      }
    }
  }
  dict keys $found
}

# The slice instance that holds an instance, or empty at the top
proc inside_slice {instance slices} {
  foreach slice $slices {
    if {[string first $slice/ $instance] == 0} {
      return $slice
    }
  }
  return ""
}
