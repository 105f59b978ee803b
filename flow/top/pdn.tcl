# ============================================================================
# pdn.tcl
# Top power grid from the rows to the bumps
# ============================================================================

set stage_input 1_floorplan
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bumps.tcl]

set die   [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

# The first M5 strap stands 2 um in, because the via stacks of a strap at the
# die edge would touch the west pins on M4.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.94  -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 12.0  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width \
  -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width \
  -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -pitch $m8_pitch -offset 2.0

# M9 straps run only under the bump columns, several under each pad. Column
# k of the lattice carries VDD when k is even, so each strap position of the
# first column repeats for both rails at the bump pitch.
set first_column [lindex [bump_lattice $die_w] 0]
foreach offset [strap_offsets] {
  add_pdn_stripe -grid core -layer M9 -width $m9_width \
    -spacing [expr {$bump_pitch / 2.0 - $m9_width}] -pitch $bump_pitch \
    -offset [expr {$first_column + $offset}] -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# The slices bring their supply on M6 and take it from the M7 straps above.
# The core straps stop 1 um short of the slices' pin edges, because an M5
# strap that ends on a slice pin leaves the router no way into it. The rows
# end 2.16 um from the slices, so no rail is cut.
define_pdn_grid -name slices -macro -cells $slice_cell -grid_over_boundary -halo {0 1.0 0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $v6_cut_pitch

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# Their supply pins are M4 rails. Each memory carries its own straps up to
# M7, centred on its pins and clear of the pin edge, and lands them on the
# M8 straps that cross it, because the core M6 and M7 pitches leave a bank
# with one M6 strap a rail and no M7 strap at all.
set dbu_per_um [$block getDbUnitsPerMicron]
foreach {cell m5_pairs m7_pairs} [list $param_cell 7 5 $bank_cell 3 2] {
  set centre [expr {[[[ord::get_db] findMaster $cell] getWidth] / 2.0 / $dbu_per_um}]
  set m5_offset [expr {$centre - ($m5_pairs - 1) / 2.0 * 1.92 - (0.312 + 0.072) / 2.0}]
  set m7_offset [expr {$centre - ($m7_pairs - 1) / 2.0 * 3.0 - (0.544 + 0.4) / 2.0}]
  define_pdn_grid -name $cell -macro -cells $cell -grid_over_boundary -halo 0
  add_pdn_stripe -grid $cell -layer M5 -width 0.312 -spacing 0.072 -pitch 1.92 \
    -offset $m5_offset -number_of_straps $m5_pairs
  add_pdn_stripe -grid $cell -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
  add_pdn_stripe -grid $cell -layer M7 -width 0.544 -spacing 0.4 -pitch 3.0 \
    -offset $m7_offset -number_of_straps $m7_pairs
  add_pdn_connect -grid $cell -layers {M4 M5}
  add_pdn_connect -grid $cell -layers {M5 M6}
  add_pdn_connect -grid $cell -layers {M6 M7} -cut_pitch $v6_cut_pitch
  add_pdn_connect -grid $cell -layers {M7 M8}
}

pdngen -failed_via_report $results/2_pdn_vias.rpt

write_stage 2_pdn
