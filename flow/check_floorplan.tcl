# ============================================================================
# check_floorplan.tcl
# Placed layout held to the floorplan and scan plan
# ============================================================================

# Levels: slice, top_a0 and top_b0. CHECK_DEF is the placed layout, and
# CHECK_START_DEF the one at the start of placement, for the slice's utilization.
# CHECK_HALO is the row halo around the slice's own macros.
set level     $::env(CHECK_LEVEL)
set def_file  $::env(CHECK_DEF)
set start_def [expr {[info exists ::env(CHECK_START_DEF)] ? $::env(CHECK_START_DEF) : $def_file}]
set failures  0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}
proc pass {message} {
  puts "ok    $message"
}

# ----------------------------------------------------------------------------
# Rules of the level
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_lefs [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

switch -glob $level {
  slice {
    set lef_files [concat $cell_lefs [list \
      $platform/lef/fakeram_256x128.lef \
      $platform/lef/fakeregfile_128x64.lef \
      $platform/lef/fakeregfile_32x46.lef]]
    set util_range   {60.0 64.0}
    set halo         [expr {[info exists ::env(CHECK_HALO)] ? $::env(CHECK_HALO) : 0.0}]
    set signal_top   M6
    set supply_top   M6
    set side_rules   {north *}
  }
  top_a0 -
  top_b0 {
    set ::env(REVISION) [string range $level 4 end]
    source [file join [file dirname [info script]] top settings.tcl]
    set util_range   {0.0 70.0}
    set halo         $row_halo
    set signal_top   $max_layer
    set supply_top   M9
    set side_rules [list \
      south $south_mid_pins \
      south $south_west_pins \
      south $south_east_pins \
      west  $west_pins \
      east  $east_pins \
      north $north_pins]
    if {$max_layer ne "M7"} {
      fail "flow settings route signals up to $max_layer, the plan says M7"
    }
  }
  default {
    error "CHECK_LEVEL must be slice, top_a0 or top_b0"
  }
}

proc load_layout {def} {
  set db [odb::dbDatabase_create]
  foreach lef $::lef_files {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL" || $chip eq ""} {
    error "cannot read $def"
  }
  return $db
}

set db    [load_layout $def_file]
set block [[$db getChip] getBlock]
set tech  [$db getTech]
set unit  [expr {double([$tech getDbUnitsPerMicron])}]
proc um {dbu} { return [expr {$dbu / $::unit}] }

set die   [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc by_name {a b} { return [string compare [$a getName] [$b getName]] }

# Band and channel of the top, from the slice array
if {$level ne "slice"} {
  set south_tops    {}
  set north_bottoms {}
  set west_rights   {}
  set east_lefts    {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $slice_cell} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set slice_h [expr {$y1 - $y0}]
    if {$y0 < ($die_y0 + $die_y1) / 4.0} {
      lappend south_tops $y1
    } else {
      lappend north_bottoms $y0
    }
    if {$x0 < ($die_x0 + $die_x1) / 2.0} {
      lappend west_rights $x1
    } else {
      lappend east_lefts $x0
    }
  }
  if {[llength $south_tops] != 2 || [llength $north_bottoms] != 2} {
    error "the layout does not hold a 2 x 2 slice array"
  }
  set band_lo    [tcl::mathfunc::max {*}$south_tops]
  set band_hi    [tcl::mathfunc::min {*}$north_bottoms]
  set channel_lo [tcl::mathfunc::max {*}$west_rights]
  set channel_hi [tcl::mathfunc::min {*}$east_lefts]
  set strip_lo   [expr {$band_hi + $slice_h}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The slice counts everything over its core at the start of placement. The
# top counts its placed cells and memories over its rows and memories, since
# B0 must hold all top logic at no more than 70% once it is placed.
if {$level ne "slice"} {
  set start_def $def_file
}
set start_db    [load_layout $start_def]
set start_block [[$start_db getChip] getBlock]
# A DEF holds no core outline, so the core is taken as the box around the
# rows and the macros.
set core_box {}
foreach row [$start_block getRows] {
  lappend core_box [box_um [$row getBBox]]
}
foreach inst [$start_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend core_box [box_um [$inst getBBox]]
  }
}
set core_x0 [tcl::mathfunc::min {*}[lmap box $core_box {lindex $box 0}]]
set core_y0 [tcl::mathfunc::min {*}[lmap box $core_box {lindex $box 1}]]
set core_x1 [tcl::mathfunc::max {*}[lmap box $core_box {lindex $box 2}]]
set core_y1 [tcl::mathfunc::max {*}[lmap box $core_box {lindex $box 3}]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set cell_area 0.0
set slice_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  if {$level ne "slice" && [$master getName] eq $slice_cell} {
    set slice_area [expr {$slice_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$level eq "slice"} {
  set free_area $core_area
} else {
  set free_area 0.0
  foreach row [$start_block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    set free_area [expr {$free_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $slice_cell} {
      set free_area [expr {$free_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
set utilization [expr {100.0 * $cell_area / $free_area}]
lassign $util_range util_lo util_hi
set figure [format "utilization %.1f%% (planned %.0f to %.0f%%) in %s" $utilization $util_lo $util_hi [file tail $start_def]]
if {$utilization < $util_lo || $utilization > $util_hi} {
  fail $figure
} else {
  pass $figure
}

# ----------------------------------------------------------------------------
# Macros: inside the die, halos clear, orientation and pin edge
# ----------------------------------------------------------------------------
proc pin_edge {inst} {
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set edges {west 0 east 0 south 0 north 0}
  set count 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    if {abs($px0 - $x0) < 0.05} { dict incr edges west }
    if {abs($px1 - $x1) < 0.05} { dict incr edges east }
    if {abs($py0 - $y0) < 0.05} { dict incr edges south }
    if {abs($py1 - $y1) < 0.05} { dict incr edges north }
    incr count
  }
  foreach {edge hits} $edges {
    if {$hits == $count && $count > 0} {
      return $edge
    }
  }
  return mixed
}

set rows {}
foreach row [$block getRows] {
  lappend rows [box_um [$row getBBox]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

set failed_before $failures
foreach inst $macros {
  set name [$inst getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {$x0 < $die_x0 - 1e-3 || $y0 < $die_y0 - 1e-3 || $x1 > $die_x1 + 1e-3 || $y1 > $die_y1 + 1e-3} {
    fail "$name lies outside the die"
  }
  set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  set intruders 0
  foreach row $rows {
    if {[overlaps $row $keepout]} {
      incr intruders
    }
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [box_um [$other getBBox]] [list $x0 $y0 $x1 $y1]]} {
      fail "$name overlaps [$other getName]"
    }
  }
  if {$intruders > 0} {
    fail "$name: $intruders rows reach into its $halo um halo"
  }
}
if {$failures == $failed_before} {
  pass "[llength $macros] macros inside the die, apart and clear of rows by $halo um"
}
set failed_before $failures

if {$level eq "slice"} {
  # Every memory must turn its pins to the logic, never to the die edge or
  # onto a neighbour.
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set edge [pin_edge $inst]
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    switch $edge {
      west  { set probe [list [expr {$x0 - 1.0}] $cy] }
      east  { set probe [list [expr {$x1 + 1.0}] $cy] }
      south { set probe [list $cx [expr {$y0 - 1.0}]] }
      north { set probe [list $cx [expr {$y1 + 1.0}]] }
      default {
        fail "[$inst getName] has pins on more than one edge"
        continue
      }
    }
    lassign $probe px py
    set blocked [expr {$px < $die_x0 || $px > $die_x1 || $py < $die_y0 || $py > $die_y1}]
    foreach other $macros {
      if {$other ne $inst && [overlaps [box_um [$other getBBox]] [list $px $py [expr {$px + 0.01}] [expr {$py + 0.01}]]]} {
        set blocked 1
      }
    }
    if {$blocked} {
      fail "[$inst getName] turns its pins ($edge) to the die edge or another macro"
    }
  }
} else {
  # Planned orientation of each kind, in name order, and the pin edge that
  # this gives.
  set center_x [expr {($die_x0 + $die_x1) / 2.0}]
  foreach {cell orients} [list $slice_cell $slice_orients $param_cell $param_orients $bank_cell $bank_orients] {
    set found {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $cell} {
        lappend found $inst
      }
    }
    set found [lsort -command by_name $found]
    if {[llength $found] != [llength $orients]} {
      fail "[llength $found] instances of $cell, [llength $orients] planned"
      continue
    }
    foreach inst $found orient $orients {
      if {[$inst getOrient] ne $orient} {
        fail "[$inst getName] is [$inst getOrient], planned $orient"
      }
    }
  }
  set params {}
  foreach inst $macros {
    set cell [[$inst getMaster] getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set edge [pin_edge $inst]
    if {$cell eq $slice_cell} {
      set want [expr {$y0 < $band_lo ? "north" : "south"}]
    } elseif {$cell eq $bank_cell} {
      set want [expr {($x0 + $x1) / 2.0 < $center_x ? "east" : "west"}]
    } elseif {$cell eq $param_cell} {
      lappend params $inst
      continue
    } else {
      fail "[$inst getName] is a macro of no planned kind ($cell)"
      continue
    }
    if {$edge ne $want} {
      fail "[$inst getName] has its pins on its $edge edge, the plan turns them $want"
    }
  }
  if {[llength $params] == 2} {
    lassign [lsort -command by_name $params] first second
    lassign [box_um [$first getBBox]] ax0 - ax1 -
    lassign [box_um [$second getBBox]] bx0 - bx1 -
    set toward_second [expr {($bx0 + $bx1) > ($ax0 + $ax1) ? "east" : "west"}]
    set toward_first  [expr {$toward_second eq "east" ? "west" : "east"}]
    if {[pin_edge $first] ne $toward_second || [pin_edge $second] ne $toward_first} {
      fail "the parameter tables do not face each other across the lookup logic"
    }
  }
}
if {$failures == $failed_before} {
  pass "macro orientations and pin edges as planned"
}

# ----------------------------------------------------------------------------
# Pins: planned edge, band ends and layers
# ----------------------------------------------------------------------------
proc pin_side {box} {
  lassign $box x0 y0 x1 y1
  if {abs($x0 - $::die_x0) < 1e-3} { return west }
  if {abs($x1 - $::die_x1) < 1e-3} { return east }
  if {abs($y0 - $::die_y0) < 1e-3} { return south }
  if {abs($y1 - $::die_y1) < 1e-3} { return north }
  return inside
}

set failed_before $failures
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  set layer_top [expr {$supply ? $supply_top : $signal_top}]
  set level_top [[$tech findLayer $layer_top] getRoutingLevel]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "$name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $level_top} {
        fail "$name has a pin on [$layer getName], above $layer_top"
      }
    }
  }
  if {$supply} {
    continue
  }
  incr pin_count
  set box [box_um [$bterm getBBox]]
  set side [pin_side $box]
  set want ""
  foreach {edge patterns} $side_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $edge
        break
      }
    }
    if {$want ne ""} {
      break
    }
  }
  if {$want eq ""} {
    fail "$name has no planned edge"
  } elseif {$side ne $want} {
    fail "$name lies on the $side edge, planned $want"
  } elseif {$level ne "slice" && $side in {west east}} {
    # West and east pins stay at the ends of the band, below the A0 strip.
    set y_mid [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
    if {$y_mid < $band_lo || $y_mid > $band_hi || $y_mid > $strip_lo} {
      fail "$name at y [format %.3f $y_mid] leaves the band ($band_lo to $band_hi)"
    }
  }
}
if {$failures == $failed_before} {
  pass "$pin_count signal pins on their planned edges and layers"
}

# ----------------------------------------------------------------------------
# Routing layers of nets
# ----------------------------------------------------------------------------
set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set level_top [expr {$supply ? $supply_level : $signal_level}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getRoutingLevel] > $level_top} {
        fail "[$net getName] has special wiring on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}

# Signal routes are read from the DEF text, layers and vias alike.
set via_top [dict create]
foreach via [$tech getVias] {
  set highest 0
  foreach box [$via getBoxes] {
    set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
  }
  dict set via_top [$via getName] $highest
}
foreach via [$block getVias] {
  set highest 0
  foreach box [$via getBoxes] {
    set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
  }
  dict set via_top [$via getName] $highest
}
set handle [open $def_file]
set in_nets 0
set high_routes 0
while {[gets $handle line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 }
  if {[regexp {^END NETS} $line]} { set in_nets 0 }
  if {!$in_nets} {
    continue
  }
  foreach {- layer_name} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_level} {
      incr high_routes
    }
  }
  foreach token [regexp -all -inline {\S+} $line] {
    if {[dict exists $via_top $token] && [dict get $via_top $token] > $signal_level} {
      incr high_routes
    }
  }
}
close $handle
if {$high_routes > 0} {
  fail "$high_routes signal route segments above $signal_top"
} else {
  pass "signals within M1 to $signal_top, supply within $supply_top"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain runs from scan_in[i] through buffers, inverters, lockup latches,
# scan flops (SI to Q or QN) and slice scan ports to scan_out[i].
proc is_scan_flop {master} { return [string match SDF* [$master getName]] }
proc pass_through {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 || [string match DLL* [$master getName]]}]
}
# The gate that holds a scan output low outside scan mode also carries the
# chain: an AND whose other input is scan_mode.
proc scan_gate {inst} {
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getName] eq "scan_mode"} {
      return 1
    }
  }
  return 0
}
proc output_net {inst {pin_name ""}} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$pin_name eq "" || [$mterm getName] eq $pin_name} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Each step returns the hops that carry the chain on from a net: a scan input,
# a slice scan port or a scan output port. Buffers and inverters count only when
# they lead to such a hop, because a flop output also feeds its own logic.
proc direct_hops {net} {
  set hops {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend hops [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[is_scan_flop $master] && $pin eq "SI"} {
      lappend hops [list flop $inst [output_net $inst]]
    } elseif {[$master getName] eq $::slice_cell_name && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend hops [list slice $inst [output_net $inst "scan_out\[$index\]"]]
    }
  }
  return $hops
}

proc leads_on {net depth} {
  if {[llength [direct_hops $net]] > 0} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm getIoType] eq "INPUT" && ![$master isBlock] && ![is_scan_flop $master] && ([pass_through $master] || [scan_gate $inst])} {
      set out [output_net $inst]
      if {$out ne "NULL" && [leads_on $out [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc chain_next {net} {
  set hops [direct_hops $net]
  if {[llength $hops] > 0} {
    return $hops
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm getIoType] eq "INPUT" && ![$master isBlock] && ![is_scan_flop $master] && ([pass_through $master] || [scan_gate $inst])} {
      set out [output_net $inst]
      if {$out ne "NULL" && [leads_on $out 8]} {
        lappend hops [list cell $inst $out]
      }
    }
  }
  return $hops
}

set slice_cell_name [expr {$level eq "slice" ? "" : $slice_cell}]
set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    incr scan_flops
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
      set source [$si getNet]
      foreach iterm [$source getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set stitched 1
        }
      }
      if {[llength [$source getBTerms]] > 0} {
        set stitched 1
      }
    }
  }
}

if {!$stitched} {
  puts "note  scan chains not stitched in this layout ($scan_flops scan flops): chains not judged"
} else {
  array set on_chain {}
  foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {$b getName}]] {
    if {![regexp {^scan_in\[(\d+)\]$} $bterm -> index]} {
      continue
    }
    set net [[$block findBTerm $bterm] getNet]
    set flops 0
    set ending ""
    set steps 0
    while {$ending eq "" && $steps < 1000000} {
      incr steps
      set next [chain_next $net]
      set ports [lsearch -all -inline -index 0 $next port]
      set hops  [lsearch -all -inline -index 0 -not $next port]
      if {[llength $hops] == 0 && [llength $ports] == 1} {
        set ending [lindex $ports 0 1]
      } elseif {[llength $hops] == 1 && [llength $ports] == 0} {
        lassign [lindex $hops 0] kind inst out
        # A slice carries two chains, so a hop is known by its output too
        set key [expr {$kind eq "slice" && $out ne "NULL" ? "[$inst getName]|[$out getName]" : [$inst getName]}]
        if {[info exists on_chain($key)]} {
          set ending "a loop at [$inst getName]"
        } elseif {$out eq "NULL"} {
          set ending "an open output of [$inst getName]"
        } else {
          set on_chain($key) $index
          if {$kind eq "flop"} {
            incr flops
          }
          set net $out
        }
      } else {
        set ending "a fork or dead end on net [$net getName]"
      }
    }
    if {$ending ne "scan_out\[$index\]"} {
      fail "chain $index from scan_in\[$index\] ends at $ending after $flops flops"
    } else {
      pass "chain $index: scan_in\[$index\] to scan_out\[$index\] through $flops flops"
    }
  }
  set missed 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]] && ![info exists on_chain([$inst getName])]} {
      incr missed
    }
  }
  if {$missed > 0} {
    fail "$missed scan flops lie on no chain"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "floorplan check $level: $failures failed"
  exit 1
}
puts "floorplan check $level: passed"
exit 0
