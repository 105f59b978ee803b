# ============================================================================
# layout.tcl
# Hand-off netlists, abstract and static drop
# ============================================================================

set cell   $::env(HANDOFF_CELL)
set out    $::env(HANDOFF_OUT)
set title  [file tail $out]

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
file mkdir $out/reports

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
write_verilog $out/$cell.v
write_verilog -include_pwr_gnd $out/$cell.pg.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer that the block uses is closed over the whole die, and only the
# pins stay open. SYMMETRY lets the chip place mirrored copies.
if {$::env(HANDOFF_ABSTRACT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $out/$cell.raw.lef
  set source [open $out/$cell.raw.lef]
  set lines  [split [read $source] "\n"]
  close $source
  set target [open $::env(HANDOFF_ABSTRACT) w]
  foreach line $lines {
    if {[string match "*SYMMETRY*" $line]} {
      continue
    }
    puts $target $line
    if {[string match "*CLASS BLOCK*" $line]} {
      puts $target "  SYMMETRY X Y ;"
    }
  }
  close $target
  file delete $out/$cell.raw.lef
}

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
# Power follows the mode's clocks with extracted wires. Every SRAM takes its
# stated power in place of its model's, and each hardened slice the figure
# of its own hand-off run, since neither view carries a usable power.
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# The kit gives M8 and M9 no resistance, so a top takes the values of the
# extraction rules that its flow sets.
if {$::env(HANDOFF_TOP_SETTINGS) ne ""} {
  source $::env(HANDOFF_TOP_SETTINGS)
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}

# Stated SRAM power, as the sign-off limits give it in mW
set powers {}
set file [open $::env(HANDOFF_LIMITS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    lappend powers $master $milliwatts
  }
}
close $file
if {[llength $powers] == 0} {
  puts "FAIL  $title: no SRAM power in $::env(HANDOFF_LIMITS)"
  exit 1
}

foreach {master report} $::env(HANDOFF_BLOCK_POWER) {
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {Total power\s*:\s*(\S+)\s*W} $text -> watts]} {
    puts "FAIL  $title: no total power in $report"
    exit 1
  }
  lappend powers $master [expr {$watts * 1e3}]
}

set overrides 0
foreach {master milliwatts} $powers {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
      incr overrides
    }
  }
}

foreach net {VDD VSS} {
  set report $out/reports/ir_$net.rpt
  set options [list -net $net -voltage_file $out/reports/ir_$net.csv]
  if {[info exists ::env(HANDOFF_VSRC_$net)]} {
    set sources $::env(HANDOFF_VSRC_$net)
    lappend options -vsrc $sources
  } else {
    # A slice has no bumps of its own. The top feeds its M6 pins from M7
    # straps 3.6 um apart, so every node on them is taken as a source.
    set sources "every node of the top-layer pins"
    lappend options -source_type FULL
  }
  with_output_to_variable text {analyze_power_grid {*}$options}
  if {![regexp {Percentage drop\s*:\s*(\S+)\s*%} $text -> percent]} {
    puts "FAIL  $title: no drop figure for $net"
    exit 1
  }
  set file [open $report w]
  puts $file "level      $title"
  puts $file "net        $net"
  puts $file "sources    $sources"
  puts $file "overrides  $overrides instances at their stated power"
  puts $file ""
  puts $file [string trim $text]
  close $file
  puts [format "%-20s %-10s %6.2f %%" $title "drop $net" $percent]
}
