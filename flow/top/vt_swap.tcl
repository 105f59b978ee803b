# ============================================================================
# vt_swap.tcl
# Threshold swaps on the last routed timing misses
# ============================================================================

# The routed repair stops where setup at SS and hold at FF pull one path in
# opposite ways, as on the rq_tready paths, whose capture registers sit
# apart from the port budget's reference register. A cell of another
# threshold flavour has the same footprint and pins, so a swap moves no wire.
#
# Each session loads one corner, because the port budgets take their
# reference register at each corner separately, and a session with both
# corners loaded times the ports against one register and misreads these
# paths by several picoseconds. The stage therefore runs five sessions:
#   list     FF: hold misses and the slower flavours of their path cells
#   measure  SS: setup misses and the faster flavours of theirs, and every
#            candidate's setup effect alone
#   choose   FF: every candidate's hold effect alone, and the choice
#   check    SS: the chosen slower cells together, each kept only while
#            setup behind it holds
#   apply    FF: the kept faster cells together, each kept only while hold
#            behind it holds, and the swaps written

set step   $::env(VT_STEP)
set corner [expr {$step in {measure check} ? "slow" : "fast"}]

source [file join [file dirname [info script]] settings.tcl]
foreach lib [expr {$corner eq "slow" ? $lib_files : $lib_files_fast}] {
  read_liberty $lib
}
read_db $results/9_shift.odb

set ::clock_tree_built 1
if {$step eq "list"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/10_vt.spef
}
read_spef $results/10_vt.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_thread_count $threads

set reports $results/reports
file mkdir $reports

# Sign-off's own parasitics read paths of the rq_tready window up to 2 ps
# worse for setup and 1.7 ps worse for hold than this extraction, and an
# AXI4-Lite input path with a 1.9 kOhm wire up the channel 9.8 ps worse
# (run R46), so the setup margin covers the worst of them.
set setup_margin 10.0
set hold_margin  3.0
set flavours     {R L SL}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc worst_slack {pins side} {
  set worst ""
  foreach end [find_timing_paths -to $pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Endpoints whose timing a swap of the cell can change: behind its outputs
# and, for a register, its own data pin
proc endpoints_of {inst} {
  set cell [get_cells $inst]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set ends {}
  if {$outputs ne ""} {
    set ends [get_fanout -from $outputs -endpoints_only]
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match */D [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  return $ends
}

# Cells of the worst path to an endpoint with a flavour one way, the
# capture register included and the launch register left out
proc candidates {end_pin side} {
  global flavours
  set end [find_timing_paths -to $end_pin -path_delay $side]
  if {$end eq ""} {
    return {}
  }
  set step [expr {$side eq "max" ? 1 : -1}]
  set found {}
  set names {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  set names [lsort -unique $names]
  set start [get_property $end startpoint]
  set launch ""
  if {[string first / [get_full_name $start]] >= 0} {
    set launch [get_full_name [get_cells -of_objects $start]]
  }
  foreach name $names {
    if {$name eq $launch} {
      continue
    }
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
      continue
    }
    set index [expr {[lsearch -exact $flavours $flavour] + $step}]
    while {$index >= 0 && $index < [llength $flavours]} {
      set target ${stem}[lindex $flavours $index]
      if {[get_lib_cells -quiet */$target] ne ""} {
        lappend found [list $name $master $target]
      }
      incr index $step
    }
  }
  return $found
}

proc misses {side margin} {
  set list {}
  foreach end [find_timing_paths -path_delay $side -slack_max $margin \
                 -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    lappend list [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  return $list
}

proc write_list {file rows} {
  set out [open $file w]
  foreach row $rows {
    puts $out $row
  }
  close $out
}

proc read_list {file} {
  set rows {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend rows $line
    }
  }
  close $in
  return $rows
}

# The slack that a swap leaves at its own endpoint and behind the cell
proc measure {candidate end_pin side} {
  lassign $candidate inst master target
  set ends [endpoints_of $inst]
  replace_cell $inst $target
  set own    [worst_slack [get_pins $end_pin] $side]
  set behind [expr {$ends eq "" ? "" : [worst_slack $ends $side]}]
  replace_cell $inst $master
  return [list $own $behind]
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
if {$step eq "list"} {
  set rows {}
  foreach miss [misses min $hold_margin] {
    lassign $miss end_pin slack
    foreach candidate [candidates [get_pins $end_pin] min] {
      lappend rows [list min $end_pin $slack {*}$candidate]
    }
  }
  write_list $results/10_vt.hold_candidates $rows
  puts "Hold candidates: [llength $rows]"
  exit
}

if {$step eq "measure"} {
  set rows {}
  foreach miss [misses max $setup_margin] {
    lassign $miss end_pin slack
    foreach candidate [candidates [get_pins $end_pin] max] {
      lappend rows [list max $end_pin $slack {*}$candidate]
    }
  }
  set rows [concat $rows [read_list $results/10_vt.hold_candidates]]
  set measured {}
  foreach row $rows {
    lassign $row side end_pin slack inst master target
    lassign [measure [list $inst $master $target] $end_pin max] own behind
    lappend measured [list {*}$row $own $behind]
  }
  write_list $results/10_vt.setup_measured $measured
  puts "Candidates measured at SS: [llength $measured]"
  exit
}

if {$step eq "choose"} {
  set by_end [dict create]
  foreach row [read_list $results/10_vt.setup_measured] {
    lassign $row side end_pin slack inst master target setup_own setup_behind
    lassign [measure [list $inst $master $target] $end_pin min] hold_own hold_behind
    dict lappend by_end "$side $end_pin $slack" \
      [list $inst $master $target $setup_own $setup_behind $hold_own $hold_behind]
  }

  # A setup miss takes the faster cells that gain most while every endpoint
  # behind them keeps the hold margin, until its projected slack meets the
  # setup margin. A hold miss takes slower cells the same way.
  set log [open $reports/vt_swap.rpt w]
  set choice {}
  set chosen_cells {}
  dict for {key options} $by_end {
    lassign $key side end_pin slack
    if {$side eq "max"} {
      lassign [list $setup_margin $hold_margin 3 6 setup] margin other_margin gain_index other_index what
    } else {
      lassign [list $hold_margin $setup_margin 5 4 hold] margin other_margin gain_index other_index what
    }
    puts $log [format "%s %s: %.1f ps" $what $end_pin $slack]
    set projected $slack
    set timed {}
    foreach option $options {
      if {[lindex $option $gain_index] ne ""} {
        lappend timed $option
      }
    }
    foreach option [lsort -real -decreasing -index $gain_index $timed] {
      if {$projected >= $margin} {
        break
      }
      lassign $option inst master target
      set gain  [expr {[lindex $option $gain_index] - $slack}]
      set other [lindex $option $other_index]
      if {$inst in $chosen_cells || $gain <= 0.0} {
        continue
      }
      if {$other ne "" && $other < $other_margin} {
        puts $log [format "  %s %s -> %s refused: %.1f ps behind it" $inst $master $target $other]
        continue
      }
      lappend chosen_cells $inst
      lappend choice [list $side $inst $master $target]
      set projected [expr {$projected + $gain}]
      set behind [expr {$other eq "" ? "no timed endpoint" : [format "%.1f ps" $other]}]
      puts $log [format "  %s %s -> %s: %+.1f ps alone, %s behind it" $inst $master $target $gain $behind]
    }
  }
  close $log
  write_list $results/10_vt.choice $choice
  puts "Threshold swaps chosen: [llength $choice]"
  exit
}

# check and apply: the choice together, at one corner each
set check_side [expr {$step eq "check" ? "max" : "min"}]
set check_margin [expr {$step eq "check" ? $setup_margin : $hold_margin}]
set choice [read_list $results/[expr {$step eq "check" ? "10_vt.choice" : "10_vt.kept"}]]
set kept {}
set log [open $reports/vt_swap.rpt a]
foreach swap $choice {
  lassign $swap side inst master target
  # A faster cell can only lose hold and a slower one only setup
  if {($step eq "check") != ($side eq "min")} {
    replace_cell $inst $target
    lappend kept $swap
    continue
  }
  set ends [endpoints_of $inst]
  set before [worst_slack $ends $check_side]
  replace_cell $inst $target
  set after [worst_slack $ends $check_side]
  if {$after ne "" && $before ne "" && $after < min($check_margin, $before)} {
    replace_cell $inst $master
    puts $log [format "%s: %s %s -> %s taken back, %.1f ps behind it together" $step $inst $master $target $after]
  } else {
    lappend kept $swap
  }
}

if {$step eq "check"} {
  close $log
  write_list $results/10_vt.kept $kept
  exit
}

puts $log "swaps: [llength $kept]"
close $log
puts "Threshold swaps: [llength $kept] (see $reports/vt_swap.rpt)"

write_db      $results/10_vt.odb
write_def     $results/10_vt.def
write_verilog $results/10_vt.v
