# ============================================================================
# context_extract.tcl
# Layout extracted with the other level's metal beside it
# ============================================================================

proc stop {message} {
  puts "FAIL  $message"
  puts "context extraction: FAIL"
  exit 1
}

foreach name {CONTEXT_ODB CONTEXT_SHAPES CONTEXT_RULES CONTEXT_SPEF CONTEXT_PLAIN_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {CONTEXT_ODB CONTEXT_SHAPES CONTEXT_RULES} {
  if {![file readable $::env($name)]} {
    stop "missing input $::env($name)"
  }
}

# The layout's own database, so that its nets are drawn exactly as its flow
# extracted them. Read back from DEF, the same wires gave other resistor
# networks and moved the top's clock arrivals by several ps.
read_db $::env(CONTEXT_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The same layout without context, extracted in the same session, is the
# reference that the context is measured against. The flow's own SPEF can
# differ from it by a few tenths of a fF on a net.
extract_parasitics -ext_model_file $::env(CONTEXT_RULES)
write_spef $::env(CONTEXT_PLAIN_SPEF)

# ----------------------------------------------------------------------------
# Context metal
# ----------------------------------------------------------------------------
# Each context net has metal and no terminal. The extractor leaves such a
# net out of its result and counts its metal as ground, as it does a
# supply's, so the load that it adds lands on the layout's own nets.
proc layer {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || $layer eq ""} {
    stop "no layer $name"
  }
  return $layer
}

# A slice's own metal on the checked layer, where the router places it: the
# obstructions of the instance's abstract, in bands of 1 um of y
proc obstruction_bands {instance layer_name} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL" || $inst eq ""} {
    stop "no instance $instance in the layout"
  }
  set transform [$inst getTransform]
  set bands [dict create]
  foreach box [[$inst getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
      continue
    }
    set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $transform apply $rect
    set placed [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    for {set band [expr {[$rect yMin] / 1000}]} {$band <= [$rect yMax] / 1000} {incr band} {
      dict lappend bands $band $placed
    }
  }
  if {[dict size $bands] == 0} {
    stop "the abstract of $instance has no $layer_name obstruction"
  }
  return $bands
}

proc on_obstruction {bands x y} {
  if {![dict exists $bands [expr {$y / 1000}]]} {
    return 0
  }
  foreach rect [dict get $bands [expr {$y / 1000}]] {
    lassign $rect x0 y0 x1 y1
    if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# The shape list, one record a line. The outline record widens a slice's
# die by the halo, so that the top's metal beside its edges is taken too.
set source  [open $::env(CONTEXT_SHAPES)]
set encoder [odb::new_dbWireEncoder]
set net     ""
set swire   ""
set nets    0
set shapes  0
set supply  0
set line_number 0
set ended   0
set checked ""
set bands   {}
set tested  0
set astray  {}
while {[gets $source line] >= 0} {
  incr line_number
  set words [split $line]
  switch -- [lindex $words 0] {
    widths {
      foreach {name width} [lrange $words 1 end] {
        if {[[layer $name] getWidth] != $width} {
          stop "$name is [[layer $name] getWidth] wide in the database, $width in the shape list"
        }
      }
    }
    check {
      set checked [lindex $words 1]
    }
    instance {
      if {$checked ne ""} {
        set bands [obstruction_bands [lindex $words 1] $checked]
      }
    }
    outline {
      lassign [lrange $words 1 end] x0 y0 x1 y1
      $block setDieArea [odb::Rect $x0 $y0 $x1 $y1]
    }
    net {
      if {$net ne ""} {
        $encoder end
      }
      set swire ""
      set name  [lindex $words 1]
      if {[$block findNet $name] ni {NULL ""}} {
        stop "the layout already has a net $name"
      }
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      $encoder begin [odb::dbWire_create $net]
      incr nets
    }
    supply {
      if {$net ne ""} {
        $encoder end
        set net ""
      }
      set supply_net [$block findNet [lindex $words 1]]
      if {$supply_net eq "NULL" || [$supply_net getSigType] ni {POWER GROUND}} {
        stop "no supply net [lindex $words 1] in the layout"
      }
      set swire [odb::dbSWire_create $supply_net ROUTED]
    }
    path {
      lassign [lrange $words 1 end] name x0 y0 x1 y1
      if {$name eq $checked && $net ne ""} {
        incr tested
        if {![on_obstruction $bands [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]} {
          lappend astray "$x0 $y0 $x1 $y1"
        }
      }
      $encoder newPath [layer $name] ROUTED
      $encoder addPoint $x0 $y0
      $encoder addPoint $x1 $y1
      incr shapes
    }
    box {
      lassign [lrange $words 1 end] name x0 y0 x1 y1
      if {$swire ne ""} {
        odb::dbSBox_create $swire [layer $name] $x0 $y0 $x1 $y1 STRIPE
        incr supply
      } elseif {$net ne ""} {
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$name eq $checked} {
          incr tested
          if {![on_obstruction $bands $x $y]} {
            lappend astray "$x0 $y0 $x1 $y1"
          }
        }
        $encoder newPath [layer $name] ROUTED
        $encoder addPoint $x $y
        $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
        incr shapes
      } else {
        stop "$::env(CONTEXT_SHAPES):$line_number: a box outside a net"
      }
    }
    end {
      set ended 1
    }
    default {
      stop "$::env(CONTEXT_SHAPES):$line_number: unparsed line: $line"
    }
  }
}
close $source
if {$net ne ""} {
  $encoder end
}
if {!$ended} {
  stop "$::env(CONTEXT_SHAPES) ends before its last line"
}
if {$nets == 0 || $shapes == 0} {
  stop "$::env(CONTEXT_SHAPES) holds no context net"
}
puts "context extraction: $nets nets with $shapes shapes, $supply supply shapes"

# A placement fault of the context, such as a lost mirror, shows here.
if {$checked ne ""} {
  if {$tested == 0} {
    stop "no context shape lies on $checked"
  }
  if {[llength $astray] > 0} {
    stop "[llength $astray] of $tested context shapes on $checked lie off the slices' own $checked, such as ([lindex $astray 0])"
  }
  puts "context extraction: all $tested context shapes on $checked lie on the slices' own $checked"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Same rules and command as the layout's own extraction
extract_parasitics -ext_model_file $::env(CONTEXT_RULES)
write_spef $::env(CONTEXT_SPEF)
puts "context extraction: PASS"
