# ============================================================================
# scan_chain_edit.tcl
# Netlist with one scan chain damaged
# ============================================================================

# Usage: tclsh tests/cases/scan_chain_edit.tcl short|cut|inverted CHAIN GOOD.v BAD.v
#   short     two flops in the middle of the chain are bypassed
#   cut       one SI in the middle of the chain is left open
#   inverted  the scan_out port driver changes polarity
# The scan shift check must fail on BAD.v for chain CHAIN.
lassign $argv mode chain good bad
if {$mode ni {short cut inverted} || ![string is integer -strict $chain] || $bad eq ""} {
  error "usage: scan_chain_edit.tcl short|cut|inverted CHAIN GOOD.v BAD.v"
}

set handle [open $good]
set text [read $handle]
close $handle

# ----------------------------------------------------------------------------
# Scan flops by their SI net
# ----------------------------------------------------------------------------
set flop_pattern {\n\s*SDFHx\d+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s+\(([^;]*)\);}
array set by_input {}
array set input_of {}
array set output_of {}
array set body_range {}
foreach {whole name body} [regexp -all -indices -inline $flop_pattern $text] {
  set name [string range $text {*}$name]
  set pins [string range $text {*}$body]
  if {![regexp {\.SI\(\s*([^()]*?)\s*\)} $pins -> si] || ![regexp {\.QN\(\s*([^()]*?)\s*\)} $pins -> qn]} {
    continue
  }
  set by_input($si)    $name
  set input_of($name)  $si
  set output_of($name) $qn
  set body_range($name) $body
}
if {[array size output_of] == 0} {
  error "$good has no scan flops"
}

# Buffers and inverter pairs that repair left on the scan path are followed
set buffer_pattern {\n\s*(?:BUF|INV)x\w+_ASAP7_75t_\w+\s+(?:\\\S+|\S+)\s+\(([^;]*)\);}
array set buffered {}
foreach {whole body} [regexp -all -indices -inline $buffer_pattern $text] {
  set pins [string range $text {*}$body]
  if {[regexp {\.A\(\s*([^()]*?)\s*\)} $pins -> a] && [regexp {\.Y\(\s*([^()]*?)\s*\)} $pins -> y]} {
    lappend buffered($a) $y
  }
}

proc next_flop {start} {
  global by_input buffered
  set found {}
  set nets [list $start]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[info exists by_input($net)]} {
      lappend found $by_input($net)
    }
    if {[info exists buffered($net)]} {
      lappend nets {*}$buffered($net)
    }
  }
  if {[llength $found] > 1} {
    error "net $start reaches the SI of [llength $found] flops"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Chain order from scan_in
# ----------------------------------------------------------------------------
set order {}
set net "scan_in\[$chain\]"
while {[set flop [next_flop $net]] ne ""} {
  lappend order $flop
  set net $output_of($flop)
  if {[llength $order] > [array size output_of]} {
    error "chain $chain loops"
  }
}
if {[llength $order] < 8} {
  error "chain $chain has [llength $order] flops from scan_in\[$chain\]"
}
set middle [expr {[llength $order] / 2}]

proc set_input {flop net} {
  global text body_range
  set range $body_range($flop)
  set pins  [string range $text {*}$range]
  if {[regsub {\.SI\([^()]*\)} $pins ".SI($net)" pins] != 1} {
    error "$flop has no SI pin"
  }
  set text [string replace $text {*}$range $pins]
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
switch $mode {
  short {
    set first [lindex $order $middle]
    set after [lindex $order [expr {$middle + 2}]]
    set_input $after $input_of($first)
    puts "chain $chain: $first and the flop after it bypassed, [expr {[llength $order] - 2}] of [llength $order] flops left"
  }
  cut {
    set flop [lindex $order $middle]
    set_input $flop ""
    puts "chain $chain: SI of $flop left open"
  }
  inverted {
    set port_pattern "\\n\\s*(BUF|INV)x\\w+_ASAP7_75t_\\w+(\\s+\[^;\]*\\.Y\\(\\s*scan_out\\\[$chain\\\]\\s*\\)\[^;\]*;)"
    if {![regexp -indices $port_pattern $text whole kind]} {
      error "no buffer or inverter drives scan_out\[$chain\]"
    }
    set swap [expr {[string range $text {*}$kind] eq "BUF" ? "INVx2" : "BUFx2"}]
    set cell_end [string first " " $text [lindex $kind 0]]
    set text [string replace $text [lindex $kind 0] [expr {$cell_end - 1}] ${swap}_ASAP7_75t_R]
    puts "chain $chain: scan_out\[$chain\] driver turned into $swap"
  }
}

set handle [open $bad w]
puts -nonewline $handle $text
close $handle
