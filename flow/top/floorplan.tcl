# ============================================================================
# floorplan.tcl
# Top-level outline, slice array and band
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bumps.tcl]

proc snap {value step} { return [expr {round($value / $step) * $step}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-6) * $step}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-6) * $step}] }
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no abstract for $name"
  }
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
proc instances_of {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# ----------------------------------------------------------------------------
# Measured content
# ----------------------------------------------------------------------------
lassign [master_size $slice_cell] slice_w slice_h
lassign [master_size $param_cell] param_w param_h
lassign [master_size $bank_cell] bank_w bank_h

set slices [instances_of $slice_cell]
set params [instances_of $param_cell]
set banks  [instances_of $bank_cell]
if {[llength $slices] != 4 || [llength $params] != 2 || [llength $banks] != 4} {
  error "expected 4 slices, 2 parameter tables and 4 banks, found\
    [llength $slices], [llength $params] and [llength $banks]"
}

# Flops still to be swapped count at their scan size.
lassign [master_size SDFHx1_ASAP7_75t_R] scan_w
lassign [master_size DFFHQNx1_ASAP7_75t_R] flop_w
lassign [master_size $tap_cell] tap_w
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match DFFH* [$master getName]]} {
    incr flops
  }
}
set scan_area  [expr {$flops * ($scan_w - $flop_w) * $grid_y}]
set macro_area [expr {2 * $param_w * $param_h + 4 * $bank_w * $bank_h}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Width follows from the slice columns, height from the aspect ratio, and the
# band takes what is left. Side margins are added only when B0 would exceed
# its utilization limit or the band would not hold the parameter tables.
# B0's band rows hold all top logic, which grows by placement_growth from the
# synthesized netlist to the end of placement (port buffers, repair).
# The strip is rounded up to whole rows, so that B0 is at least 6% of A0's
# height shorter.
# The column pitch, slice and channel together, is a multiple of grid_x, so
# that the east slices' pins land on the top's tracks as the west ones do.
# With the channel alone on the grid, 18 east pins had no access.
set channel  [expr {[snap_down [expr {$slice_w + $channel_max}] $grid_x] - $slice_w}]
set band_min [expr {$param_h + 2 * $row_halo}]
set margin  0.0
while {1} {
  set die_w     [expr {2 * $slice_w + $channel + 2 * $margin}]
  set a0_h      [snap [expr {$die_w / $aspect_ratio}] $grid_y]
  set strip_h   [snap_up [expr {$strip_fraction * $a0_h}] $grid_y]
  set b0_h      [snap_down [expr {$a0_h - $strip_h}] $grid_y]
  set band_h    [expr {$b0_h - 2 * $slice_h}]
  set top_area  [expr {$die_w * ($band_h - 2 * $row_halo)}]
  set taps_area [expr {$top_area * $tap_w / $tap_distance}]
  set b0_util   [expr {($placement_growth * ($cell_area + $scan_area) + $taps_area + $macro_area) / $top_area}]
  if {$band_h >= $band_min && $b0_util <= $band_util_max} {
    break
  }
  set margin [expr {$margin + $grid_x}]
}
set a0_h [expr {$b0_h + $strip_h}]
set die_h [expr {$revision eq "a0" ? $a0_h : $b0_h}]

set band_lo  $slice_h
set band_hi  [expr {$slice_h + $band_h}]
set center_x [expr {$die_w / 2.0}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list 0 0 $die_w $die_h]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slice array
# ----------------------------------------------------------------------------
# Slice k sits in column k mod 2 and row k div 2. The south row is R0 and the
# north row MX, so the pin edge of every slice faces the band.
foreach inst $slices index {0 1 2 3} orient $slice_orients {
  set column [expr {$index % 2}]
  set row    [expr {$index / 2}]
  set x [expr {$margin + $column * ($slice_w + $channel)}]
  set y [expr {$row == 0 ? 0.0 : $band_hi}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# ----------------------------------------------------------------------------
# Parameter tables
# ----------------------------------------------------------------------------
# The two copies face each other across the lookup logic at the west end.
set param_y [snap [expr {$band_lo + ($band_h - $param_h) / 2.0}] 0.048]
set x [snap [expr {$margin + $ingress_depth}] $grid_x]
foreach inst $params orient $param_orients {
  place_macro -macro_name [$inst getName] -location [list $x $param_y] \
    -orientation $orient -exact
  set x [snap [expr {$x + $param_w + $lookup_gap}] $grid_x]
}

# ----------------------------------------------------------------------------
# Last-reported banks
# ----------------------------------------------------------------------------
# Two banks on each side of the centre line, pins turned toward it. The lanes
# write a bank in the cycle that they decide, so the banks stay with them in
# the band in both revisions.
#
# Sign-off counts each bank at about 16 mA a rail, which M8 and M9 cannot
# carry far. A bank therefore stands midway between a VDD and a VSS bump
# column, at the two such midpoints on each side of the centre line, so that
# neither rail runs more than half a column step on M8. The bank's own grid
# favours VSS, so its centre stands bank_row_offset above a VSS bump row and
# closer to the VDD row above, where both rails read about the same drop.
set columns [bump_lattice $die_w]
set midpoints {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  lappend midpoints [expr {($left + $right) / 2.0}]
}
set west_sites {}
set east_sites {}
foreach site $midpoints {
  if {$site + $bank_w / 2.0 < $center_x} {
    lappend west_sites $site
  } elseif {$site - $bank_w / 2.0 > $center_x} {
    lappend east_sites $site
  }
}
set bank_centres [concat [lrange $west_sites end-1 end] [lrange $east_sites 0 1]]

# Rows of the lattice alternate from VDD, so a VSS row has an odd index.
set vss_row {}
set index 0
foreach row [bump_lattice $die_h] {
  if {$index % 2 == 1 && $row + $bank_row_offset > $band_lo + $bank_h / 2.0 + $row_halo} {
    set vss_row $row
    break
  }
  incr index
}
set bank_y [snap [expr {$vss_row + $bank_row_offset - $bank_h / 2.0}] 0.048]
if {$bank_y + $bank_h + $row_halo > $band_hi} {
  error "banks at y $bank_y leave the band"
}
foreach inst $banks centre $bank_centres orient $bank_orients {
  set x [snap [expr {$centre - $bank_w / 2.0}] $grid_x]
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orient -exact
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# The channel is narrower than a row that can hold taps, so it loses its rows
# and stays a routing channel.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell \
  -distance $tap_distance \
  -halo_width_x $row_halo -halo_width_y $row_halo \
  -row_min_width $row_min_width

# ----------------------------------------------------------------------------
# Clock entry rows
# ----------------------------------------------------------------------------
# The clock pins face the channel at the south edge. A few short rows at the
# channel's foot let each clock's first buffer stand beside its pin, and the
# wire up the channel is then driven by that buffer, not by the pin. Each row
# gets a tap at both ends.
set site_obj  [[lindex [$block getRows] 0] getSite]
set site_w    [um [$site_obj getWidth]]
set site_h    [um [$site_obj getHeight]]
set entry_lo  [expr {ceil(($margin + $slice_w + $row_halo) / $site_w) * $site_w}]
set entry_hi  [expr {$margin + $slice_w + $channel - $row_halo}]
set entry_sites [expr {int(floor(($entry_hi - $entry_lo) / $site_w + 1e-6))}]
set tap_master  [[ord::get_db] findMaster $tap_cell]
for {set row 0} {$row < $entry_rows} {incr row} {
  set orient [expr {$row % 2 ? "MX" : "R0"}]
  set y [ord::microns_to_dbu [expr {$row * $site_h}]]
  odb::dbRow_create $block clock_entry_row_$row $site_obj [ord::microns_to_dbu $entry_lo] $y \
    $orient HORIZONTAL $entry_sites [$site_obj getWidth]
  foreach end {west east} {
    set tap [odb::dbInst_create $block $tap_master clock_entry_tap_${row}_$end]
    set x [expr {$end eq "west" ? $entry_lo : $entry_lo + ($entry_sites * $site_w) - [um [$tap_master getWidth]]}]
    $tap setOrient [expr {$end eq "west" ? $orient : ($row % 2 ? "R180" : "MY")}]
    $tap setLocation [ord::microns_to_dbu $x] $y
    $tap setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set report [open $results/floorplan.rpt w]
puts $report [format "%-16s %s" revision $revision]
foreach {name value} [list \
    slice_w $slice_w slice_h $slice_h channel $channel margin $margin \
    die_w $die_w die_h $die_h a0_h $a0_h b0_h $b0_h strip_h $strip_h \
    band_lo $band_lo band_hi $band_hi band_h $band_h \
    cell_area $cell_area scan_area $scan_area macro_area $macro_area \
    top_area $top_area b0_util $b0_util] {
  puts $report [format "%-16s %.3f" $name $value]
}
close $report
puts "Outline $revision: [format %.3f $die_w] x [format %.3f $die_h] um,\
  band [format %.2f $band_h] um, B0 top utilization [format %.1f [expr {100 * $b0_util}]]%"

write_stage 1_floorplan
