# ============================================================================
# equiv_swap_pins.tcl
# Netlist copy with two input pins of one cell swapped
# ============================================================================

# Usage: tclsh tests/cases/equiv_swap_pins.tcl IN.v OUT.v INSTANCE PIN PIN
# INSTANCE is the start of the cell's name up to any suffix that synthesis
# added ($_SDFF_PP0_ and the like). Exactly one cell must match.
lassign $argv source target instance first second

set handle [open $source]
set text [read $handle]
close $handle

# Cell
set name [string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$} $instance]
set pattern {\s\\?}
append pattern $name {(?:\$\S*)?\s*\(([^;]*)\);}
set matches [regexp -all -indices -inline $pattern $text]
if {[llength $matches] != 2} {
    puts stderr "equiv_swap_pins: [expr {[llength $matches] / 2}] cells match $instance in $source"
    exit 1
}
lassign [lindex $matches 1] start end
set pins [string range $text $start $end]

# Pins
foreach pin [list $first $second] {
    if {![regexp "\\.$pin\\s*\\((\[^()\]*)\\)" $pins -> net($pin)]} {
        puts stderr "equiv_swap_pins: $instance has no pin $pin"
        exit 1
    }
}
set swapped [regsub "\\.$first\\s*\\(\[^()\]*\\)" $pins ".$first@($net($second))"]
set swapped [regsub "\\.$second\\s*\\(\[^()\]*\\)" $swapped ".$second@($net($first))"]
set swapped [string map {@( (} $swapped]
set text [string replace $text $start $end $swapped]

set handle [open $target w]
puts -nonewline $handle $text
close $handle
puts "equiv_swap_pins: $instance .${first}($net($second)) .${second}($net($first)) in $target"
