# ============================================================================
# slvt_swap.tcl
# Placed slice with half its RVT cells turned SLVT
# ============================================================================

# Usage: tclsh tests/cases/slvt_swap.tcl GOOD.def BAD.def
# Every second RVT cell takes the SLVT twin of its master, which has the
# same footprint, so the SLVT check must fail on BAD.def.
lassign $argv good bad
if {[file normalize $good] eq [file normalize $bad]} {
  error "the edited copy must not replace $good"
}
set input  [open $good]
set output [open $bad.new w]

set in_components 0
set turned 0
set seen 0
while {[gets $input line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^(\s*-\s+\S+\s+)(\S+)_ASAP7_75t_R(\s.*)$} $line -> head cell tail]
            && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    if {[incr seen] % 2 == 0} {
      set line "$head${cell}_ASAP7_75t_SL$tail"
      incr turned
    }
  }
  puts $output $line
}
close $input
close $output
file rename -force $bad.new $bad

if {$turned == 0} {
  error "$good has no RVT cells to turn"
}
puts "$turned of $seen RVT cells turned SLVT in $bad"
