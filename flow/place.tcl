source flow/common.tcl
source flow/scan.tcl
source flow/checks.tcl
source flow/$block/setup.tcl

open_stage floorplan

# FIRST PLACEMENT
# Wire length alone, to give the scan flops the places by which the chains are ordered.
global_placement -density $place_density

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_bands $build/reports/place_scan_chains.rpt $scan_shape $scan_clock_groups

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density

# SPARE CELLS
# Clusters of unused gates and scan flops for later changes in metal only. The level is cut into squares
# of the spare pitch, and each square that holds logic gets one cluster at the cell nearest the middle of
# its logic. Squares without logic, over macros or partitions, get none. Gate inputs are tied low by a tie
# cell of the cluster, and gates and ties are kept from repairs. The flops take the clock, with data, scan
# input and scan enable tied low, outside every chain. The clock stage keeps them from shaping the
# registers' tree.
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set pitch [ord::microns_to_dbu $spare_pitch]
set clock_net [[$block_db findBTerm clk] getNet]
set squares [dict create]
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set column [expr {($x - [$core xMin]) / $pitch}]
    set row [expr {($y - [$core yMin]) / $pitch}]
    dict lappend squares [list $row $column] $inst
}
set cluster 0
set spare_cells {}
foreach square [lsort -dictionary [dict keys $squares]] {
    set members [dict get $squares $square]
    if {[llength $members] < $spare_min_cells} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set middle_x [expr {$sum_x / [llength $members]}]
    set middle_y [expr {$sum_y / [llength $members]}]
    set nearest ""
    foreach inst $members {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    lassign [$nearest getLocation] site_x site_y
    set group [$nearest getGroup]
    set prefix [format "spare_c%02d" $cluster]
    set tie [odb::dbInst_create $block_db [[ord::get_db] findMaster $spare_tie] ${prefix}_tie]
    set low [odb::dbNet_create $block_db ${prefix}_low]
    [$tie findITerm $spare_tie_pin] connect $low
    set cells [list $tie]
    foreach {kind count} $spare_mix {
        set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$spare_flavour]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block_db $master ${prefix}_[string tolower $kind]_$index]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            }
            lappend cells $inst
        }
    }
    foreach inst $cells {
        $inst setLocation $site_x $site_y
        $inst setPlacementStatus PLACED
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    lappend spare_cells {*}$cells
    incr cluster
}
global_connect
puts "spares: $cluster clusters, [llength $spare_cells] cells"

# REPAIR AND LEGALIZATION
# Functional mode holds scan_en by case analysis, and a repair may pass over a port's net that is held.
# The hold is lifted for the repair, so that the enable always gets its buffer tree, and then set again.
# Every port gets a buffer of its own, which later repairs keep.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# SETUP REPAIR
# Synthesis spends spare slack on area, so placed paths land a few tens of picoseconds either side of zero.
# A margin here keeps room for the clock tree and routing.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

# REPORTS AND CHECKS
estimate_parasitics -placement
report_timing_summary place
report_vt_mix $build/reports/place_vt.rpt
run_checks place 0
save_stage place
