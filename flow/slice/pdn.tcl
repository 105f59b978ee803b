# ============================================================================
# pdn.tcl
# Slice power grid, M1 to M6, supply pins on M6
# ============================================================================

source flow/common/libraries.tcl
source flow/common/stage.tcl

load_stage 1_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# The M6 straps are the slice's supply pins, which the top's mesh lands on.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
set ram_masters     {}
set regfile_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[string match fakeregfile_* $name]} {
        if {$name ni $regfile_masters} {
            lappend regfile_masters $name
        }
    } elseif {$name ni $ram_masters} {
        lappend ram_masters $name
    }
}

# The SRAM supply pins run on M4, so the M5 straps that cross each Greeks
# bank drop onto them.
define_pdn_grid -name ram -voltage_domains CORE -macro -cells $ram_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid ram -layers {M4 M5}

# A register file draws more than a Greeks bank through far fewer supply
# pins, and only one core pair crosses it. It gets its own M5 pairs, the
# middle one on the pin centre line, each tied to every M4 pin below and
# every M6 strap above.
set pair_width   0.312
set pair_spacing 0.072
set pair_pitch   1.920
set pair_count   3
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach name $regfile_masters {
    set centre [expr {[[[ord::get_db] findMaster $name] getWidth] / 2.0 / $dbu}]
    set offset [expr {$centre - ($pair_count - 1) / 2.0 * $pair_pitch - ($pair_width + $pair_spacing) / 2.0}]
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $name -grid_over_boundary -halo 0
    add_pdn_stripe -grid $name -layer M5 -width $pair_width -spacing $pair_spacing \
        -pitch $pair_pitch -offset $offset -number_of_straps $pair_count
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
}

pdngen

save_stage 2_pdn
