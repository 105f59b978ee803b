# ============================================================================
# sources.tcl
# Supply feed points where M9 straps pass under bumps
# ============================================================================

set stage_input 2_pdn
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bumps.tcl]

set die   [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set half  [expr {$bump_size / 2.0}]

# ----------------------------------------------------------------------------
# M9 straps of each rail
# ----------------------------------------------------------------------------
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps($net_name) [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# One point per strap and bump, at the centre of the pad's row
# ----------------------------------------------------------------------------
# A strap counts only where its whole width lies under the pad.
foreach net_name {VDD VSS} {
  set points($net_name) {}
}
foreach bump [bumps $die_w $die_h] {
  lassign $bump net_name x y
  set under 0
  foreach strap $straps($net_name) {
    lassign $strap x0 y0 x1 y1
    if {$x0 >= $x - $half && $x1 <= $x + $half && $y0 <= $y && $y1 >= $y} {
      lappend points($net_name) [list [expr {($x0 + $x1) / 2.0}] $y]
      incr under
    }
  }
  if {$under < $m9_straps} {
    error "bump $net_name at ($x, $y) has $under straps under it, $m9_straps planned"
  }
}

# ----------------------------------------------------------------------------
# Sign-off list and the drop solver's file
# ----------------------------------------------------------------------------
set toml [open $results/power_sources.toml w]
puts $toml "# [string repeat = 76]"
puts $toml "# hda_top_$revision.sources.toml"
puts $toml "# Bump feed points, written by flow/top/sources.tcl"
puts $toml "# [string repeat = 76]"
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  set entries {}
  foreach point $points($net_name) {
    lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
  }
  puts $toml "sources.$net_name = \[\n  [join $entries ",\n  "],\n\]"
}
close $toml

foreach net_name {VDD VSS} {
  set vsrc [open $results/$net_name.vsrc w]
  foreach point $points($net_name) {
    puts $vsrc [format "%.3f, %.3f, %.3f, 0.63" {*}$point $m9_width]
  }
  close $vsrc
  puts "$net_name: [llength $points($net_name)] feed points under\
    [expr {[llength $points($net_name)] / $m9_straps}] bumps"
}
