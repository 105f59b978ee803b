# ============================================================================
# floorplan.tcl
# Slice outline, macro columns, taps and pins
# ============================================================================

source flow/common/libraries.tcl
source flow/common/stage.tcl

read_verilog $::env(LAYOUT_NETLIST)
link_design hda_slice
read_sdc $::env(LAYOUT_SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Content at the start of placement
# ----------------------------------------------------------------------------
# Flops are counted at the size of their scan twin, which replaces them after
# the floorplan.
proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
set utilization   0.62
set site          asap7sc7p5t
set site_width    0.054
set row_height    0.270
set tap_cell      TAPCELL_ASAP7_75t_$::env(LAYOUT_VT)
set tap_distance  25
set halo_x        1.5
set halo_y        1.0
set macro_gap     1.08

# The top places the slices as a 2 x 2 array around a band, in a die that is
# 1.05 wide to 1 tall with a north strip of 6% of its height, so a slice of
# height H is about 1.117 H + 10.8 wide.
set top_aspect    1.05
set top_strip     0.06
set top_band      30.0
set top_channel   12.0

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc bank_of {inst} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> bank
    return $bank
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap {value pitch} {
    expr {ceil($value / $pitch - 1e-6) * $pitch}
}

proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

set greeks      [macros_of fakeram_256x128]
set intensity   [macros_of fakeregfile_128x64]
set accumulator [macros_of fakeregfile_32x46]

lassign [size_of [lindex $greeks 0]]      greeks_w greeks_h
lassign [size_of [lindex $intensity 0]]   intensity_w intensity_h
lassign [size_of [lindex $accumulator 0]] accumulator_w accumulator_h

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Each column's macro strip holds its Greeks bank at the far (south) edge and
# its intensity bank above it, so the strip sets the least height.
set strip_height [expr {$greeks_h + $macro_gap + max($intensity_h, 2 * $accumulator_h + $macro_gap)}]
set least_height [expr {$strip_height + 8.0}]

proc outline {content} {
    global top_aspect top_strip top_band top_channel least_height row_height site_width
    set slope  [expr {$top_aspect / (1.0 - $top_strip)}]
    set offset [expr {($top_aspect * $top_band / (1.0 - $top_strip) - $top_channel) / 2.0}]
    set height [expr {(-$offset + sqrt($offset * $offset + 4.0 * $slope * $content)) / (2.0 * $slope)}]
    set height [snap [expr {max($height, $least_height)}] $row_height]
    set width  [snap [expr {$content / $height}] [expr {4 * $site_width}]]
    list $width $height
}

proc place_columns {width} {
    global greeks intensity accumulator greeks_w greeks_h intensity_w accumulator_h
    global macro_gap site_width row_height

    # Columns by lane group, macro pins (left edge in R0) turned east into
    # the column's lanes.
    set column_width [expr {$width / 4.0}]
    foreach inst [concat $greeks $intensity $accumulator] {
        $inst setPlacementStatus UNPLACED
    }
    foreach inst $greeks {
        set x [snap [expr {[bank_of $inst] * $column_width}] $site_width]
        place_macro -macro_name [$inst getName] -location [list $x 0] -orientation MY
    }
    set upper [snap [expr {$greeks_h + $macro_gap}] $row_height]
    foreach inst $intensity {
        set x [snap [expr {[bank_of $inst] * $column_width}] $site_width]
        set x [snap_down [expr {$x + $greeks_w - $intensity_w}] $site_width]
        place_macro -macro_name [$inst getName] -location [list $x $upper] -orientation MY
    }

    # The accumulators stand in the free half of the middle strip, pins west
    # towards the column that holds the fill and packer logic.
    set x [snap [expr {2 * $column_width}] $site_width]
    set y $upper
    foreach inst $accumulator {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
        set y [snap [expr {$y + $accumulator_h + $macro_gap}] $row_height]
    }
}

# A first outline without taps measures how many taps a square micron of
# core takes, then the outline is set again with them counted.
lassign [outline [expr {($cell_area + $macro_area) / $utilization}]] width height
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_columns $width
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 3
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        incr tap_count
    }
}
set tap_density [expr {$tap_count / ($width * $height)}]
set tap_area    [master_area [$db findMaster $tap_cell]]
tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_EDGE_

set content [expr {$cell_area + $macro_area}]
set core    [expr {$content / ($utilization - $tap_density * $tap_area)}]
lassign [outline $core] width height

# ----------------------------------------------------------------------------
# Final outline, macros and taps
# ----------------------------------------------------------------------------
# The die stands two rows above the core at the pin edge. The grid's straps
# end at the core, so they stay clear of the pins on M5.
set pin_margin [expr {2 * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $width [expr {$height + $pin_margin}]] -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_columns $width
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 3

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin faces the central band, which is the north edge in the slice's
# own frame. Buses stay whole and in order.
set_io_pin_constraint -direction input  -region top:*
set_io_pin_constraint -direction output -region top:*
foreach bus {fill_underlying fill_index fill_quantity fill_sequence prm_word
             gwr_address gwr_data cfg_bump cfg_epoch cfg_clear_row
             req_data pos_underlying pos_delta pos_gamma pos_threshold} {
    set_io_pin_constraint -pin_names [get_ports $bus*] -group -order
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        incr tap_count
    }
}
set taps    [expr {$tap_count * $tap_area}]
set reached [expr {100.0 * ($cell_area + $macro_area + $taps) / ($width * $height)}]
puts [format "Slice outline      %.3f x %.3f um" $width [expr {$height + $pin_margin}]]
puts [format "Cells with scan    %.1f um2" $cell_area]
puts [format "Macros             %.1f um2" $macro_area]
puts [format "Taps               %d, %.1f um2" $tap_count $taps]
puts [format "Utilization        %.2f %%" $reached]

save_stage 1_floorplan
write_abstract_lef $::env(LAYOUT_DIR)/hda_slice.lef
