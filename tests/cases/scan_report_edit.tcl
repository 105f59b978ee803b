# ============================================================================
# scan_report_edit.tcl
# Scan chain report made wrong in one way
# ============================================================================

# Usage: tclsh tests/cases/scan_report_edit.tcl long|unparsed|empty CHAIN GOOD.rpt BAD.rpt
#   long      CHAIN is listed with two flops fewer than it has
#   unparsed  a column header line is put ahead of the chains
#   empty     no line at all
# The scan shift check must fail on BAD.rpt.
lassign $argv mode chain good bad
if {$mode ni {long unparsed empty} || ![string is integer -strict $chain] || $bad eq ""} {
  error "usage: scan_report_edit.tcl long|unparsed|empty CHAIN GOOD.rpt BAD.rpt"
}

set handle [open $good]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle

set edited 0
switch $mode {
  long {
    set lines [lmap line $lines {
      if {[regexp {^chain (\d+) (\d+) (.*)$} $line -> index flops rest] && $index == $chain} {
        set edited 1
        set line "chain $index [expr {$flops - 2}] $rest"
      }
      set line
    }]
  }
  unparsed {
    set lines [linsert $lines 0 "chain flops scan_in scan_out"]
    set edited 1
  }
  empty {
    set lines {}
    set edited 1
  }
}
if {!$edited} {
  error "$good lists no chain $chain"
}

set handle [open $bad w]
if {[llength $lines] > 0} {
  puts $handle [join $lines "\n"]
}
close $handle
