# ============================================================================
# remove_ports.tcl
# Netlist copy with outputs turned into wires
# ============================================================================

# Usage: tclsh tools/equivalence/remove_ports.tcl TOP IN.v OUT.v PORT..
# The reference is written without the same outputs (gatesyn ref
# --remove-port), so both sides keep them as plain wires.
set ports [lassign $argv top source target]

set handle [open $source]
set text [read $handle]
close $handle

# Module header
set header_pattern "module\\s+\\\\?[string map {. \\.} $top]\\s*\\((\[^;\]*)\\);"
if {![regexp -indices $header_pattern $text header list]} {
    puts stderr "remove_ports: module $top not found in $source"
    exit 1
}
lassign $list first last
set names [split [string range $text $first $last] ,]

foreach port $ports {
    set kept {}
    foreach name $names {
        if {[string trim $name] ne $port} {
            lappend kept $name
        }
    }
    if {[llength $kept] == [llength $names]} {
        puts stderr "remove_ports: $port is not a port of $top"
        exit 1
    }
    set names $kept
}
set text [string replace $text $first $last [join $names ,]]

# Declarations
foreach port $ports {
    set pattern "(\\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]+\\\]\\s*)?)$port\\s*;"
    if {[regsub $pattern $text "\\1wire\\2$port;" text] != 1} {
        puts stderr "remove_ports: no single output declaration of $port"
        exit 1
    }
}

set handle [open $target w]
puts -nonewline $handle $text
close $handle
puts "remove_ports: [join $ports {, }] taken off $top in $target"
