# ============================================================================
# pins.tcl
# Top-level pins by edge, clear of the supply straps
# ============================================================================

set stage_input 2_pdn
source [file join [file dirname [info script]] load.tcl]

set die   [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# ----------------------------------------------------------------------------
# Floorplan landmarks
# ----------------------------------------------------------------------------
# The band lies between the slice rows and the channel between the columns.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_cell} {
    set box [$inst getBBox]
    lappend slice_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set south_tops    {}
set north_bottoms {}
set west_rights   {}
set east_lefts    {}
foreach box $slice_boxes {
  lassign $box x0 y0 x1 y1
  if {$y0 < $die_h / 4.0} {
    lappend south_tops $y1
  } else {
    lappend north_bottoms $y0
  }
  if {$x0 < $die_w / 2.0} {
    lappend west_rights $x1
  } else {
    lappend east_lefts $x0
  }
}
set band_lo    [tcl::mathfunc::max {*}$south_tops]
set band_hi    [tcl::mathfunc::min {*}$north_bottoms]
set channel_lo [tcl::mathfunc::max {*}$west_rights]
set channel_hi [tcl::mathfunc::min {*}$east_lefts]

# ----------------------------------------------------------------------------
# Free tracks
# ----------------------------------------------------------------------------
proc track_grid {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set grid  [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# Supply straps on the layer, widened by the spacing that a pin needs
proc strap_spans {layer_name} {
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[[$wire getTechLayer] getDirection] eq "HORIZONTAL"} {
          lappend spans [list [expr {[um [$wire yMin]] - $::strap_clearance}] \
                              [expr {[um [$wire yMax]] + $::strap_clearance}]]
        } else {
          lappend spans [list [expr {[um [$wire xMin]] - $::strap_clearance}] \
                              [expr {[um [$wire xMax]] + $::strap_clearance}]]
        }
      }
    }
  }
  return $spans
}

proc free_tracks {layer_name lo hi} {
  set spans [strap_spans $layer_name]
  set free {}
  foreach coordinate [track_grid $layer_name] {
    set position [um $coordinate]
    if {$position < $lo || $position > $hi} {
      continue
    }
    set clear 1
    foreach span $spans {
      if {$position > [lindex $span 0] && $position < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  return $free
}

# Every step-th track, taken from the low or the high end of the list
proc take_tracks {tracks count step from_end} {
  if {$from_end eq "high"} {
    set tracks [lreverse $tracks]
  }
  set taken {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$i * $step}]
    if {$index >= [llength $tracks]} {
      error "only [llength $tracks] free tracks for $count pins at a step of $step"
    }
    lappend taken [lindex $tracks $index]
  }
  return [lsort -real $taken]
}

# Count pins spread evenly over the tracks
proc spread_tracks {tracks count} {
  set available [llength $tracks]
  if {$available < $count} {
    error "only $available free tracks for $count pins"
  }
  set taken {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count == 1 ? $available / 2 : round($i * ($available - 1.0) / ($count - 1))}]
    lappend taken [lindex $tracks $index]
  }
  return $taken
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# Buses run from bit 0 upwards, so the order of every group is fixed by name.
proc bit_order {a b} {
  regexp {^(.*?)(\[(\d+)\])?$} $a -> base_a - index_a
  regexp {^(.*?)(\[(\d+)\])?$} $b -> base_b - index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$index_a eq ""} { set index_a -1 }
  if {$index_b eq ""} { set index_b -1 }
  return [expr {$index_a - $index_b}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend unplaced [$bterm getName]
}

proc claim {patterns} {
  set claimed {}
  set left {}
  foreach name $::unplaced {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      lappend claimed $name
    } else {
      lappend left $name
    }
  }
  set ::unplaced $left
  return [lsort -command bit_order $claimed]
}

set mid_group        [claim $south_mid_pins]
set south_west_group [claim $south_west_pins]
set south_east_group [claim $south_east_pins]
set west_group       [claim $west_pins]
set east_group       [claim $east_pins]
set north_group      [claim $north_pins]
if {[llength $unplaced] > 0} {
  error "ports with no planned edge: $unplaced"
}

# ----------------------------------------------------------------------------
# West and east, at the ends of the band
# ----------------------------------------------------------------------------
set side_lo [expr {$band_lo + $row_halo}]
set side_hi [expr {$band_hi - $row_halo}]
set side_tracks [free_tracks $side_layer_h $side_lo $side_hi]

proc centred_run {tracks count step} {
  set span  [expr {($count - 1) * $step + 1}]
  set first [expr {([llength $tracks] - $span) / 2}]
  if {$first < 0} {
    error "$count pins at a step of $step need $span tracks, the band has [llength $tracks]"
  }
  return [take_tracks [lrange $tracks $first end] $count $step low]
}

# The west run is ordered from north to south, fill0 above fill1.
foreach name $west_group y [lreverse [centred_run $side_tracks [llength $west_group] $side_step]] {
  place_pin -pin_name $name -layer $side_layer_h -location [list [expr {$pin_depth / 2.0}] $y] \
    -pin_size [list $pin_depth 0.024]
}
foreach name $east_group y [lreverse [centred_run $side_tracks [llength $east_group] $side_step]] {
  place_pin -pin_name $name -layer $side_layer_h \
    -location [list [expr {$die_w - $pin_depth / 2.0}] $y] -pin_size [list $pin_depth 0.024]
}

# ----------------------------------------------------------------------------
# South, around the channel
# ----------------------------------------------------------------------------
# Clocks, resets and scan face the channel itself. The Greeks port runs west
# from the channel in front of the west slice, AXI4-Lite east of it.
set edge_gap 0.5
set mid_tracks [free_tracks $side_layer_v [expr {$channel_lo + $edge_gap}] [expr {$channel_hi - $edge_gap}]]
set south_xs [spread_tracks $mid_tracks [llength $mid_group]]
set west_tracks [free_tracks $side_layer_v 0 [expr {$channel_lo - $edge_gap}]]
set east_tracks [free_tracks $side_layer_v [expr {$channel_hi + $edge_gap}] $die_w]
set south_xs [concat \
  [take_tracks $west_tracks [llength $south_west_group] $south_step high] \
  $south_xs \
  [take_tracks $east_tracks [llength $south_east_group] $south_step low]]
foreach name [concat $south_west_group $mid_group $south_east_group] x $south_xs {
  place_pin -pin_name $name -layer $side_layer_v -location [list $x [expr {$pin_depth / 2.0}]] \
    -pin_size [list 0.032 $pin_depth]
}

# ----------------------------------------------------------------------------
# North, over the columns next to the channel
# ----------------------------------------------------------------------------
# The x of each north pin depends only on the die width and the straps, so
# B0 keeps the A0 offsets on its lower edge.
set north_count [llength $north_group]
set west_half   [expr {($north_count + 1) / 2}]
set north_xs [concat \
  [take_tracks $west_tracks $west_half $north_step high] \
  [take_tracks $east_tracks [expr {$north_count - $west_half}] $north_step low]]
foreach name $north_group x $north_xs {
  place_pin -pin_name $name -layer $side_layer_v \
    -location [list $x [expr {$die_h - $pin_depth / 2.0}]] -pin_size [list 0.032 $pin_depth]
}

write_stage 3_pins
