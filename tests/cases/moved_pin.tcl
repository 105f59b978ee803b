# ============================================================================
# moved_pin.tcl
# Placed top with one east pin moved south
# ============================================================================

# Usage: tclsh tests/cases/moved_pin.tcl GOOD.def BAD.def
# The floorplan check must fail on BAD.def with rq_tvalid on the south edge.
lassign $argv good bad
set handle [open $good]
set text [read $handle]
close $handle

if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
  error "$good has no die area"
}

# The pin's shape is a layer box around its origin, so the origin goes half
# the box height above the south edge.
set pattern {(- rq_tvalid \+ NET rq_tvalid[^;]*?LAYER \S+ \( -?\d+ (-?\d+) \) \( -?\d+ -?\d+ \)\s+\+ (?:FIXED|PLACED) \( )-?\d+ -?\d+( \) )\S+}
if {![regexp $pattern $text -> head low tail]} {
  error "$good has no placed rq_tvalid"
}
set x [expr {($x0 + $x1) / 2}]
set y [expr {$y0 - $low}]
regsub $pattern $text "\\1$x $y\\3N" text

set handle [open $bad w]
puts -nonewline $handle $text
close $handle
puts "rq_tvalid moved to ($x, $y) in $bad"
