# ============================================================================
# slvt_share.tcl
# SLVT share of cells and utilization by level
# ============================================================================

# The outline snaps to whole rows and sites, so the start of placement is
# held to its planned utilization within two points, as the floorplan check
# holds it.
set slvt_limit        28.0
set start_utilization 62.0
set start_tolerance   2.0

set slice_cell    $::env(SLVT_SLICE_CELL)
set slice_def     $::env(SLVT_SLICE_DEF)
set start_def     $::env(SLVT_SLICE_START_DEF)
set top_defs      $::env(SLVT_TOP_DEFS)
set cell_lefs     $::env(SLVT_LEFS)
set slice_lef     $::env(SLVT_SLICE_LEF)
set failures      0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}
proc pass {message} {
  puts "ok    $message"
}
proc note {message} {
  puts "note  $message"
}

# Every error, a missing file included, ends in the verdict line.
proc stop {message} {
  puts "FAIL  $message"
  puts "slvt share: FAIL"
  exit 1
}

set missing 0
foreach file [concat $cell_lefs $slice_lef $slice_def $start_def [dict values $top_defs]] {
  if {![file readable $file]} {
    puts "FAIL  missing input $file"
    incr missing
  }
}
if {$missing > 0} {
  stop "$missing inputs missing"
}

# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------
# Taps (CORE WELLTAP), fillers and decaps (CORE SPACER) hold no logic, and
# their number follows the rows rather than the netlist, so they are left out
# of the flavour count. Tie cells are counted. Taps do count in utilization,
# as in the floorplan check.
note "counted: standard cells of LEF class CORE, CORE TIEHIGH and CORE TIELOW"
note "left out: taps (CORE WELLTAP), fillers and decaps (CORE SPACER), which hold no logic"

proc load_layout {def lefs} {
  set db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $db $lef
  }
  if {[catch {odb::read_def [$db getTech] $def} chip] || $chip eq "NULL" || $chip eq ""} {
    stop "cannot read $def"
  }
  return $db
}

# Counts, areas and core of one layout, as a dict
proc survey {def lefs} {
  set db    [load_layout $def $lefs]
  set block [[$db getChip] getBlock]
  set unit  [expr {double([[$db getTech] getDbUnitsPerMicron])}]
  set counts [dict create L 0 R 0 SL 0]
  set cell_area  0.0
  set macro_area 0.0
  set slices     0
  set boxes      {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      if {$name eq $::slice_cell} {
        incr slices
      }
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {$type eq "CORE_WELLTAP"} {
      continue
    }
    if {![string match CORE* $type]} {
      stop "$name in [file tail $def] is of class $type, neither a standard cell nor a macro"
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      stop "$name in [file tail $def] has no threshold flavour in its name"
    }
    dict incr counts $flavour
  }
  if {[llength $boxes] == 0} {
    stop "[file tail $def] has no rows"
  }
  # A DEF holds no core outline, so the core is the box around the rows and
  # the macros.
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set core_area [expr {($x1 - $x0) * ($y1 - $y0) / $unit / $unit}]
  odb::dbDatabase_destroy $db
  return [dict create counts $counts cell_area $cell_area macro_area $macro_area \
      core_area $core_area slices $slices]
}

proc share {counts name} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    stop "$name holds no counted cells"
  }
  set slvt [expr {100.0 * [dict get $counts SL] / $total}]
  set text [format "%-8s %7d cells  L %7d  R %7d  SL %7d  SLVT %5.1f%% (at most %.0f%%)" $name $total \
      [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt $::slvt_limit]
  if {$slvt > $::slvt_limit} {
    fail $text
  } else {
    pass $text
  }
}

proc utilization {level def survey} {
  dict with survey {
    set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    note [format "%-8s utilization %5.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2) in %s" \
        $level $percent $cell_area $macro_area $core_area [file tail $def]]
  }
  return $percent
}

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
set slice [survey $slice_def $cell_lefs]
share [dict get $slice counts] slice
utilization slice $slice_def $slice

# The plan sizes the slice at the start of placement, before the tree and
# the repairs add cells.
set start [survey $start_def $cell_lefs]
set percent [utilization slice $start_def $start]
set text [format "slice    utilization at the start of placement %.1f%% (planned %.0f%%, within %.0f points)" \
    $percent $start_utilization $start_tolerance]
if {abs($percent - $start_utilization) > $start_tolerance} {
  fail $text
} else {
  pass $text
}

# ----------------------------------------------------------------------------
# Tops and the whole chip
# ----------------------------------------------------------------------------
dict for {revision def} $top_defs {
  set top [survey $def [concat $cell_lefs $slice_lef]]
  share [dict get $top counts] "top $revision"
  utilization "top $revision" $def $top

  set copies [dict get $top slices]
  if {$copies == 0} {
    fail "top $revision places no $slice_cell"
    continue
  }
  set chip [dict create]
  foreach flavour {L R SL} {
    dict set chip $flavour [expr {[dict get $top counts $flavour] + $copies * [dict get $slice counts $flavour]}]
  }
  share $chip "chip $revision"
  note "chip $revision counts the top and $copies copies of the slice"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "slvt share: FAIL"
  exit 1
}
puts "slvt share: PASS"
exit 0
