set block_db [ord::get_db_block]
set site [find_site $site_name]
set row_height [expr {[ord::dbu_to_microns [$site getHeight]]}]
set site_width [expr {[ord::dbu_to_microns [$site getWidth]]}]

# AREA
# Flops are counted at the size of their scan twins, which replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
set macro_heights [dict create]
set macro_widths [dict create]
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict set macro_widths [$master getName] [ord::dbu_to_microns [$master getWidth]]
        dict set macro_heights [$master getName] [ord::dbu_to_microns [$master getHeight]]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# Taps are estimated from the first outline's rows and added before the core is sized again.
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]
set tap_area_total 0.0
foreach pass {1 2} {
    set core_area [expr {($cell_area + $tap_area_total + $macro_area) / $utilization}]
    set core_height [expr {sqrt($core_area * $aspect_ratio)}]
    set core_width [expr {$core_area / $core_height}]
    set rows [expr {int(ceil($core_height / $row_height))}]
    set tap_area_total [expr {$rows * (ceil($core_width / $tap_distance) + 2) * $tap_area}]
}

# The macro columns set a floor on the height, two rows clear of each end.
set column_height 0.0
foreach column $macro_columns {
    set height [expr {-$macro_gap}]
    foreach {master count} $column {
        set height [expr {$height + $count * ([dict get $macro_heights $master] + $macro_gap)}]
    }
    set column_height [expr {max($column_height, $height)}]
}
set rows [expr {max($rows, int(ceil(($column_height + 4 * $row_height) / $row_height)))}]
if {$rows % 2} {
    incr rows
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $width_step) * $width_step}]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $tap_area_total $macro_area $core_width $core_height]

# MACROS
# Three columns along the west edge, mirrored so that the M4 pin edges face east. The pin edges of one
# column line up, and each is followed by a channel for its wires. Columns are centred on the core's height.
set core_x [expr {$core_margin}]
set core_y [expr {$core_margin}]
set core_top [expr {$core_y + $core_height}]
set pin_edge $core_x
set pin_edges {}
foreach column $macro_columns {
    set width 0.0
    set height [expr {-$macro_gap}]
    foreach {master count} $column {
        set width [expr {max($width, [dict get $macro_widths $master])}]
        set height [expr {$height + $count * ([dict get $macro_heights $master] + $macro_gap)}]
    }
    set pin_edge [expr {$pin_edge + $width}]
    lappend pin_edges $pin_edge
    set y [expr {$core_y + floor(($core_height - $height) / 2 / $row_height) * $row_height}]
    foreach {master count} $column {
        foreach inst [lrange [unplaced_macros $master] 0 [expr {$count - 1}]] {
            set x [expr {$pin_edge - [dict get $macro_widths $master]}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orientation
            $inst setPlacementStatus FIRM
            set y [expr {$y + [dict get $macro_heights $master] + $macro_gap}]
        }
    }
    set pin_edge [expr {$pin_edge + $macro_channel}]
}
if {[llength [unplaced_macros *]]} {
    error "floorplan: macros left over after the columns: [lmap inst [unplaced_macros *] {$inst getName}]"
}

# KEEP-OUTS
# Rows west of the outer pin edge go, and with them the corners above and below the outer column, which
# lie farthest from the logic. The taps below cut the rows under each macro and its halo.
remove_rows_in [list $core_x $core_y [lindex $pin_edges 0] $core_top]

# The channel at each pin edge keeps a low density, for the hold delay cells that the memory inputs need
# close to their pins, and leaves the rest to the pin escapes. Each blockage stays half a micron clear of
# the end caps that the rows get beside a macro's halo.
foreach edge $pin_edges {
    set channel [odb::dbBlockage_create $block_db \
        [ord::microns_to_dbu [expr {$edge + $macro_halo + 0.5}]] [ord::microns_to_dbu $core_y] \
        [ord::microns_to_dbu [expr {$edge + $macro_channel - $macro_halo - 0.5}]] [ord::microns_to_dbu $core_top]]
    $channel setMaxDensity $channel_density
}

# PINS
# Every pin is on the east edge. clk is fixed at the middle and the groups fill the halves beside it.
set east [expr {$core_width + 2 * $core_margin}]
set middle [expr {$die_height / 2}]
place_pin -pin_name clk -layer [lindex $pin_layers 0] -location [list $east $middle] -pin_size {0.096 0.024} -force_to_die_boundary

# A chain's scan pins sit between the two bands of flops that it runs through, where it starts and ends.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set y [expr {$core_y + $core_height * (2 * $chain + 1) / (2 * $scan_chains)}]
    place_pin -pin_name "scan_in\[$chain\]" -layer [lindex $pin_layers 0] -location [list $east [expr {$y - 0.5}]] \
        -pin_size {0.096 0.024} -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer [lindex $pin_layers 0] -location [list $east [expr {$y + 0.5}]] \
        -pin_size {0.096 0.024} -force_to_die_boundary
}

set clearance 2.0
foreach {half patterns} $pin_groups {
    set names [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
    if {$half eq "south"} {
        set range "$core_y-[expr {$middle - $clearance}]"
    } else {
        set range "[expr {$middle + $clearance}]-[expr {$core_y + $core_height}]"
    }
    set_io_pin_constraint -pin_names $names -region $pin_side:$range
}
place_pins -hor_layers $pin_layers -ver_layers M5 -exclude left:* -exclude top:* -exclude bottom:*

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
# M1 and M2 rails under the rows, M5 and M6 straps over the whole core and the macros, and the block's
# supply pins on the M6 straps. The macros' M4 supply bars join the M5 straps that cross them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

set memory_masters [lsort -unique [lmap inst [placed_macros *] {[$inst getMaster] getName}]]
define_pdn_grid -name memories -macro -cells $memory_masters -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_strap_pitch -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
pdngen
