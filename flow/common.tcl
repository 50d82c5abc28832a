set block $env(BLOCK)
set build $env(BUILD)
file mkdir $build/reports
source flow/port_delays.tcl

# Kit views, read at one corner (slow unless named) or at several, each a timing corner of its own; the
# memories' typical views last, as they are in ns and pF. A level with hardened partitions reads their
# abstracts too. OpenROAD's set_dont_use fails before a design is linked, so a session there that repairs
# nothing passes dont_use 0.
proc read_kit {{corners SLOW} {dont_use 1}} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEFS)] {
        read_lef $lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}[string tolower $corners]
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
        foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_${corner}_LIBS)] {
            read_liberty {*}$option $lib
        }
    }
    if {$dont_use} {
        set_dont_use $::env(DONT_USE)
    }
}

# Wire values of the platform, with those that a block adds for layers the platform leaves out, and
# the layers that this block may route on.
proc set_wires {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[info exists ::layer_resistance]} {
        dict for {layer resistance} $::layer_resistance {
            set_layer_rc -layer $layer -resistance $resistance
        }
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Reads an SDC and fails on every object pattern that matches nothing. The queries are wrapped while the
# file is read, and each pattern is tried alone, because a list query returns the objects of its other patterns.
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc checked_query {command args} {
    set found [::flow_query::$command {*}$args]
    if {"-quiet" in $args} {
        return $found
    }
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects -hsc -libraries}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    foreach pattern $patterns {
        if {[llength [::flow_query::$command {*}$options -quiet $pattern]] == 0} {
            lappend ::unmatched [join [concat $command $options [list $pattern]]]
        }
    }
    return $found
}

proc read_constraints {sdc} {
    set ::unmatched {}
    namespace eval ::flow_query {}
    foreach command $::query_commands {
        rename ::$command ::flow_query::$command
        interp alias {} ::$command {} checked_query $command
    }
    set failed [catch {read_sdc $sdc} message]
    foreach command $::query_commands {
        interp alias {} ::$command {}
        rename ::flow_query::$command ::$command
    }
    if {$failed} {
        error $message
    }
    if {[llength $::unmatched]} {
        error "$sdc: [llength $::unmatched] patterns match nothing: [join $::unmatched {; }]"
    }
}

# Starts a stage from the database that the one before saved. Behind the clock tree the clocks are
# propagated, and the port delays count from the mean arrival at the registers.
proc open_stage {previous {tree_built 0} {corners SLOW}} {
    read_kit $corners
    read_db $::build/$previous.odb
    set ::clock_tree_built $tree_built
    read_constraints $::env(SDC_FUNC)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_wires
}

# Saves the stage for the next one (.odb) and for the open tools and the sign-off (.def, netlist).
proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
    write_verilog $::build/$stage.v
}

# Share of cells in each Vt flavour, by the suffix of the master's name, with taps and fill left out.
proc report_vt_mix {file} {
    set counts [dict create L 0 R 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isEndCap] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
            incr total
        }
    }
    set channel [open $file w]
    puts $channel [format "%-6s %8s %7s" flavour cells share]
    foreach flavour {L R SL} {
        set count [dict get $counts $flavour]
        puts $channel [format "%-6s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
    }
    puts $channel [format "%-6s %8d" all $total]
    close $channel
}

# Setup and hold summary with the worst paths over the corners loaded.
proc report_timing_summary {stage} {
    set file $::build/reports/${stage}_timing.rpt
    set channel [open $file w]
    puts $channel "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
    puts $channel "setup tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
    puts $channel "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] ps"
    puts $channel "hold tns [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
    close $channel
    report_checks -path_delay max -group_path_count 10 -format end >> $file
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
    report_design_area >> $file
}

# Insertion delay and skew of the tree at each corner loaded.
proc report_clock_tree {stage} {
    set file $::build/reports/${stage}_clock.rpt
    set channel [open $file w]
    close $channel
    foreach corner [sta::corners] {
        set name [$corner name]
        report_clock_latency -corner $name >> $file
        report_clock_skew -corner $name >> $file
    }
}

# Macros of a master pattern, by instance path, that are not placed yet.
proc unplaced_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $pattern [$master getName]] && ![$inst isPlaced]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc placed_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $pattern [$master getName]] && [$inst isPlaced]} {
            lappend found $inst
        }
    }
    return $found
}

# SPARE FLOPS
# Clock pins of the spare flops that placement adds, named spare_cNN_sdfhx1_N. A spare flop has no path
# until a change uses it, so no level lets them shape its tree.
proc spare_flop_clock_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_c\d+_sdf\w+_\d+$} [$inst getName]]} {
            lappend found [$inst findITerm CLK]
        }
    }
    return $found
}

proc compare_names {first second} {
    string compare -nocase [$first getName] [$second getName]
}

# Removes the rows, or the parts of rows, inside a box in microns, and keeps the sites on either side.
proc remove_rows_in {box} {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $y1 || [$row_box yMin] >= $y2 || [$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set west [$row_box xMin]
        set east [$row_box xMax]
        set y [$row_box yMin]
        set west_sites [expr {max(0, ($x1 - $west) / $step)}]
        set resume [expr {$west + int(ceil(double($x2 - $west) / $step)) * $step}]
        set east_sites [expr {max(0, ($east - $resume) / $step)}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $west $y $orient HORIZONTAL $west_sites $step
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block $name $site $resume $y $orient HORIZONTAL $east_sites $step
        }
    }
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "no site $name in the libraries"
}

# MEMORY PIN ACCESS
# The register files' M4 pins lie 24 nm short of the supply bars in line with them, so a via dropped onto
# a pin from M5 needs a patch for the minimum area that reaches the bar. The layers of the level's setting
# are blocked over a strip along each memory pin edge, so that the router enters the pins along M4 from
# the channel. Returns the obstructions, which only steer the router and are removed before a save.
proc block_memory_access {} {
    set block_db [ord::get_db_block]
    set tech [ord::get_db_tech]
    set inside [ord::microns_to_dbu $::memory_access_strip_inside]
    set outside [ord::microns_to_dbu $::memory_access_strip_outside]
    set blockages {}
    foreach inst [placed_macros *] {
        set box [$inst getBBox]
        if {[$inst getOrient] in {MY R180}} {
            set x1 [expr {[$box xMax] - $inside}]
            set x2 [expr {[$box xMax] + $outside}]
        } else {
            set x1 [expr {[$box xMin] - $outside}]
            set x2 [expr {[$box xMin] + $inside}]
        }
        foreach layer $::memory_access_blocked {
            lappend blockages [odb::dbObstruction_create $block_db [$tech findLayer $layer] \
                $x1 [$box yMin] $x2 [$box yMax]]
        }
    }
    return $blockages
}

# ECO ROUND
# Reads the constraints of one mode behind the tree. The functional ones hold scan_en at 0, so scan_en's
# own paths are timed only in the shift mode.
proc read_mode {mode} {
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        read_constraints $::env(SDC_SHIFT)
    } else {
        read_constraints $::env(SDC_FUNC)
    }
    set_propagated_clock [all_clocks]
    resolve_port_references [file join $::build port_delays.sdc] max
}

# Setup, hold and electrical repair on the parasitics loaded, each with its margin, and hold in the shift
# mode as in the clock tree stage. scan_en is freed for the electrical repair, as in routing.
# The hold repairs take the layout tool's options from the tools' make include. Without them the router
# went on padding ends that already met the margin, and the top's inputs kept 20 to 60 ps above it.
proc repair_round {setup_margin hold_margin slew_margin} {
    set hold_options [expr {[info exists ::env(LAYOUT_HOLD_OPTIONS)] ? $::env(LAYOUT_HOLD_OPTIONS) : {}}]
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_margin
    free_delay_cells
    repair_timing -hold -hold_margin $hold_margin {*}$hold_options
    read_mode shift
    repair_timing -hold -hold_margin $hold_margin {*}$hold_options
    read_mode func

    # The hold cells can take setup slack from the paths they pad. Setup is repaired once more, which keeps
    # hold, before the delay cells are barred again.
    repair_timing -setup -setup_margin $setup_margin
    bar_delay_cells
}

# The level's delay cells, which only the hold repairs may use.
proc free_delay_cells {} {
    if {[llength $::hold_delay_cells]} {
        unset_dont_use $::hold_delay_cells
    }
}

proc bar_delay_cells {} {
    if {[llength $::hold_delay_cells]} {
        set_dont_use $::hold_delay_cells
    }
}

# Misses against the ECO's margins: setup and hold slack in ps, slew and capacitance as a percentage of
# each limit, and fanout over its limit, the last three in the shift mode, where scan_en is free. An empty
# list means that the round has nothing to repair.
proc eco_misses {setup_margin hold_margin slew_margin} {
    set misses {}
    set setup [sta::format_time [sta::worst_slack_cmd max] 3]
    set hold [sta::format_time [sta::worst_slack_cmd min] 3]
    read_mode shift
    set shift_hold [sta::format_time [sta::worst_slack_cmd min] 3]
    set slew [expr {100.0 * [sta::max_slew_check_slack_limit]}]
    set capacitance [expr {100.0 * [sta::max_capacitance_check_slack_limit]}]
    set fanout [sta::max_fanout_violation_count]
    read_mode func
    if {$setup < $setup_margin} {
        lappend misses "setup slack $setup ps under the $setup_margin ps margin"
    }
    if {$hold < $hold_margin} {
        lappend misses "hold slack $hold ps under the $hold_margin ps margin"
    }
    if {$shift_hold < $hold_margin} {
        lappend misses "shift mode hold slack $shift_hold ps under the $hold_margin ps margin"
    }
    if {$slew < $slew_margin} {
        lappend misses [format "slew %.1f%% below its limit, under the %s%% margin" $slew $slew_margin]
    }
    if {$capacitance < $slew_margin} {
        lappend misses [format "capacitance %.1f%% below its limit, under the %s%% margin" $capacitance $slew_margin]
    }
    if {$fanout > 0} {
        lappend misses "$fanout pins over their fanout limit"
    }
    return $misses
}

# Timing and electrical figures of the parasitics loaded, for the ECO's report. Slew, capacitance and
# fanout are read in the shift mode, where scan_en is free, so that its buffer tree counts too.
proc eco_figures {} {
    set figures [dict create]
    dict set figures "setup WNS, ps" [sta::format_time [sta::worst_slack_cmd max] 1]
    dict set figures "setup TNS, ps" [sta::format_time [sta::total_negative_slack_cmd max] 1]
    dict set figures "hold WNS, ps" [sta::format_time [sta::worst_slack_cmd min] 1]
    dict set figures "hold TNS, ps" [sta::format_time [sta::total_negative_slack_cmd min] 1]
    dict set figures "setup endpoints failing" [sta::endpoint_violation_count max]
    dict set figures "hold endpoints failing" [sta::endpoint_violation_count min]
    read_mode shift
    dict set figures "shift hold WNS, ps" [sta::format_time [sta::worst_slack_cmd min] 1]
    dict set figures "shift hold endpoints failing" [sta::endpoint_violation_count min]
    dict set figures "slew violations" [sta::max_slew_violation_count]
    dict set figures "capacitance violations" [sta::max_capacitance_violation_count]
    dict set figures "fanout violations" [sta::max_fanout_violation_count]
    read_mode func
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller] && ![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
            incr cells
        }
    }
    dict set figures "standard cells, without taps and fill" $cells
    return $figures
}

# One extraction serves every corner loaded, and each corner reads it on its own, as sign-off does. The
# port delays count from the register nearest the mean clock arrival, which the constraints pick when
# they are read, so they are read again on the extracted arrivals.
proc read_parasitics {spef} {
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $spef
    }
    read_mode func
}

proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_parasitics $spef
}

# Master, location and orientation of every movable standard cell other than fill, by instance name.
proc cell_place {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
            dict set places [$inst getName] [cell_place $inst]
        }
    }
    return $places
}

# Pins of every signal net, by net name.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] {
            lappend names [list {} [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Legalizes the cells that differ from the places given, with every other cell LOCKED where it stands,
# so that only added, resized and moved cells are placed. Returns the names of the cells that differ.
proc legalize_changed {places} {
    set block_db [ord::get_db_block]
    set held {}
    foreach inst [$block_db getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] &&
                [dict get $places $name] eq [cell_place $inst]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set changed [dict create]
    foreach inst [$block_db getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isFiller]} continue
        if {![dict exists $places $name] || [dict get $places $name] ne [cell_place $inst]} {
            dict set changed $name 1
        }
    }
    return [dict keys $changed]
}

# Nets whose pins changed, or that reach a changed cell, against the pins given.
proc touched_nets {pins changed_cells} {
    set changed [dict create]
    foreach name $changed_cells {
        dict set changed $name 1
    }
    set touched {}
    dict for {net names} [net_pins] {
        if {![dict exists $pins $net] || [dict get $pins $net] ne $names} {
            lappend touched $net
            continue
        }
        foreach pin $names {
            if {[dict exists $changed [lindex $pin 0]]} {
                lappend touched $net
                break
            }
        }
    }
    return $touched
}
