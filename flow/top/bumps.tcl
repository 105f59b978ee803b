# ============================================================================
# bumps.tcl
# Package bump array and the M9 straps under it
# ============================================================================

# Bumps stand on a 25 um lattice centred on the die. VDD takes the even
# columns on even rows and VSS the odd columns on odd rows, so each rail
# repeats every 50 um and the other rail sits half a pitch off in x and y.
proc bump_lattice {extent} {
  set step  [expr {$::bump_pitch / 2.0}]
  set count [expr {int(floor(($extent - $::bump_size) / $step)) + 1}]
  set first [expr {($extent - ($count - 1) * $step) / 2.0}]
  set sites {}
  for {set k 0} {$k < $count} {incr k} {
    lappend sites [expr {$first + $k * $step}]
  }
  return $sites
}

proc bumps {die_w die_h} {
  set found {}
  set k 0
  foreach x [bump_lattice $die_w] {
    set j 0
    foreach y [bump_lattice $die_h] {
      if {$k % 2 == 0 && $j % 2 == 0} {
        lappend found [list VDD $x $y]
      } elseif {$k % 2 == 1 && $j % 2 == 1} {
        lappend found [list VSS $x $y]
      }
      incr j
    }
    incr k
  }
  return $found
}

# Centre lines of the M9 straps under one bump column
proc strap_offsets {} {
  set offsets {}
  for {set i 0} {$i < $::m9_straps} {incr i} {
    lappend offsets [expr {($i - ($::m9_straps - 1) / 2.0) * $::m9_step}]
  }
  return $offsets
}
