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

# Rows that end beside a bank are otherwise fed from one side, over several
# um of M1 and M2, and the banks' clock buffers stand there. An M5 pair runs
# over the end tap on each side of every bank.
set tap_w [um [[[ord::get_db] findMaster $tap_cell] getWidth]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_cell} {
    continue
  }
  set box [$inst getBBox]
  foreach end [list [expr {[um [$box xMin]] - $row_halo - $tap_w / 2.0}] \
                    [expr {[um [$box xMax]] + $row_halo + $tap_w / 2.0}]] {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $die_w \
      -offset [expr {$end - (0.12 + 0.072) / 2.0}] -number_of_straps 2
  }
}

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 12.0  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width \
  -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -pitch $m7_pitch -offset 1.0

# Each bump row lies a quarter pitch from an M8 strap of either rail, so that
# both rails reach M8 within 1.56 um of their feed points.
set first_row [lindex [bump_lattice $die_h] 0]
set m8_offset [expr {fmod($first_row - $m8_pitch / 4.0, $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $m8_width \
  -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -pitch $m8_pitch -offset $m8_offset

# M9 straps run under the bump columns, several under each pad. Column k of
# the lattice carries VDD when k is even, so each strap position of the
# first column repeats for both rails at the bump pitch.
set first_column [lindex [bump_lattice $die_w] 0]
foreach offset [strap_offsets] {
  add_pdn_stripe -grid core -layer M9 -width $m9_width \
    -spacing [expr {$bump_pitch / 2.0 - $m9_width}] -pitch $bump_pitch \
    -offset [expr {$first_column + $offset}] -starts_with POWER
}

# One strap of the other rail runs beside each side of every pad. The grid
# generator drops an M9 strap within about 2 um of another, which sets how
# far beside the pad it stands.
set half_pitch [expr {$bump_pitch / 2.0}]
foreach {net_name column} [list VSS $first_column VDD [expr {$first_column + $half_pitch}]] {
  foreach side {-1 1} {
    set x [expr {fmod($column + $side * $m9_side_offset + $bump_pitch, $bump_pitch)}]
    add_pdn_stripe -grid core -layer M9 -nets $net_name -width $m9_width \
      -pitch $bump_pitch -offset $x
  }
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

# Sign-off counts each slice at its own run's power, about 180 mA a rail, so
# the slices take M7 straps at three times the core's density.
add_pdn_stripe -grid slices -layer M7 -width $m7_width \
  -spacing [expr {$slice_m7_pitch / 2.0 - $m7_width}] -pitch $slice_m7_pitch -offset 1.0

add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid slices -layers {M7 M8}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# Their supply pins are M4 rails. Each memory carries its own straps up to
# M7, centred on its pins, and lands them on the M8 straps that cross it,
# because the core M6 and M7 pitches leave a memory with one M6 strap a rail
# and no M7 strap at all. Core straps stay 1 um clear of the memories.
proc master_centre {cell} {
  return [expr {[um [[[ord::get_db] findMaster $cell] getWidth]] / 2.0}]
}

# Parameter tables
set centre [master_centre $param_cell]
define_pdn_grid -name $param_cell -macro -cells $param_cell -grid_over_boundary -halo $memory_halo
add_pdn_stripe -grid $param_cell -layer M5 -width 0.312 -spacing 0.072 -pitch 1.92 \
  -offset [expr {$centre - 3 * 1.92 - (0.312 + 0.072) / 2.0}] -number_of_straps 7
add_pdn_stripe -grid $param_cell -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid $param_cell -layer M7 -width 0.544 -spacing 0.4 -pitch 3.0 \
  -offset [expr {$centre - 2 * 3.0 - (0.544 + 0.4) / 2.0}] -number_of_straps 5

# Banks
# The M5 straps alternate between the rails with VSS on the pins' centre
# line. The grid generator keeps 0.408 um straps of both rails only at a
# pitch of 1.152 um or more.
set centre   [master_centre $bank_cell]
set m5_step  [expr {$bank_m5_pitch / 2.0}]
set m5_first [expr {$centre - ($bank_m5_straps - 1) / 2 * $m5_step}]
define_pdn_grid -name $bank_cell -macro -cells $bank_cell -grid_over_boundary -halo $memory_halo \
  -starts_with GROUND
add_pdn_stripe -grid $bank_cell -layer M5 -width $bank_m5_width \
  -spacing [expr {$m5_step - $bank_m5_width}] -pitch $bank_m5_pitch \
  -offset $m5_first -number_of_straps [expr {$bank_m5_straps / 2}]
add_pdn_stripe -grid $bank_cell -layer M5 -nets VSS -width $bank_m5_width -pitch $bank_m5_pitch \
  -offset [expr {$m5_first + ($bank_m5_straps - 1) * $m5_step}] -number_of_straps 1
add_pdn_stripe -grid $bank_cell -layer M6 -width $bank_m6_width -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid $bank_cell -layer M7 -width 0.544 -spacing 0.4 -pitch $bank_m7_pitch \
  -offset [expr {$centre - ($bank_m7_pairs - 1) / 2.0 * $bank_m7_pitch - (0.544 + 0.4) / 2.0}] \
  -number_of_straps $bank_m7_pairs

foreach cell [list $param_cell $bank_cell] {
  add_pdn_connect -grid $cell -layers {M4 M5}
  add_pdn_connect -grid $cell -layers {M5 M6}
  add_pdn_connect -grid $cell -layers {M6 M7} -cut_pitch $v6_cut_pitch
  add_pdn_connect -grid $cell -layers {M7 M8}
}

pdngen -failed_via_report $results/2_pdn_vias.rpt

write_stage 2_pdn
