# ============================================================================
# load.tcl
# Libraries, constraints and the previous stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

if {[info exists both_corners] && $both_corners} {
  define_corners slow fast
  foreach lib $lib_files {
    read_liberty -corner slow $lib
  }
  foreach lib $lib_files_fast {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $lib_files {
    read_liberty $lib
  }
}

if {[info exists stage_input]} {
  read_db $results/$stage_input.odb
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_verilog $netlist
  link_design hda_top
}

# Behind the clock tree the port budgets count from its mean arrival, which
# the constraints measure as they are read.
source $platform/setRC.tcl
set ::clock_tree_built [expr {[info exists tree_built] && $tree_built}]
if {$::clock_tree_built} {
  estimate_parasitics -placement
}
read_sdc $sdc_file
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells
source $::env(LAYOUT_HOOKS)/repair_options.tcl
set_thread_count $threads

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

proc write_stage {name} {
  write_db      $::results/$name.odb
  write_def     $::results/$name.def
  write_verilog $::results/$name.v
}
