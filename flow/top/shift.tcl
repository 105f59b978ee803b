# ============================================================================
# shift.tcl
# Routed hold repair in scan shift mode, fillers
# ============================================================================

# The functional constraints leave the scan inputs without a hold check, since
# they reach no register in that mode, so the shift constraints are read here
# and the scan inputs' hold is repaired on its own.
set ::env(TOP_SDC) constraints/hda_top.shift.sdc
set stage_input  8_eco
set both_corners 1
set tree_built   1
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# ----------------------------------------------------------------------------
# Shift paths only
# ----------------------------------------------------------------------------
# Every flop takes SI in this mode, and the functional ports are timed on
# scan_clk as well. The hold checks into D and at the functional outputs are
# functional paths, and buffers for them here would land on paths such as
# rq_tready that are short of setup at speed, so this session leaves them to
# the functional repair. Sign-off times them in both modes.
set functional_ends {}
foreach register [all_registers -edge_triggered] {
  set data_pin [get_pins -quiet [get_full_name $register]/D]
  if {$data_pin ne ""} {
    lappend functional_ends $data_pin
  }
}
set functional_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} {
    lappend functional_outputs $port
  }
}
set_false_path -hold -to $functional_ends
set_false_path -hold -to $functional_outputs
puts "Shift repair: [llength $functional_ends] register data pins left to the functional repair"

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
source $::env(LAYOUT_HOOKS)/shift_repair.tcl

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# Each threshold flavour has its own implant layer, so the gaps beside cells
# of every flavour need fillers of that flavour.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement

write_stage 9_shift
