source flow/common.tcl
source flow/checks.tcl
source flow/$block/setup.tcl

set start [clock milliseconds]
set base $env(ECO_BASE)
read_kit $repair_corners
read_db $base/final.odb
set ::clock_tree_built 1
read_constraints $env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wires
set block_db [ord::get_db_block]

# BASE
set places [dict create]
foreach inst [$block_db getInsts] {
    dict set places [$inst getName] [cell_place $inst]
}
set pins [net_pins]
proc wire_length {nets} {
    set length 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr length [$wire getLength]
        }
    }
    return [ord::dbu_to_microns $length]
}
set length_before [wire_length [$block_db getNets]]

# BASE TIMING
# The base's own extraction, read at each corner, gives the figures that the change is held to.
read_extraction $build/base.spef
report_timing_summary eco_base
set before [eco_figures]

# SPARE CELLS
# A change takes the nearest unused spare of a kind, by the Manhattan distance from the middle of its
# cluster to a point that the change names. The inputs that the change wires leave the tie net, and any
# other input stays on it.
set spare_clusters [dict create]
foreach inst [$block_db getInsts] {
    if {[regexp {^(spare_c\d+)_(\w+)_\d+$} [$inst getName] -> cluster kind]} {
        dict lappend spare_clusters $cluster $inst
    }
}
set spares_used {}

proc cluster_middle {cluster} {
    set sum_x 0.0
    set sum_y 0.0
    set cells [dict get $::spare_clusters $cluster]
    foreach inst $cells {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]
}

proc tie_net {inst} {
    [ord::get_db_block] findNet [regsub {_[a-z0-9]+_\d+$} [$inst getName] {}]_low
}

proc spare_free {inst} {
    set low [tie_net $inst]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [$iterm getNet] ne $low} {
            return 0
        }
    }
    return 1
}

# The nearest unused spare of a kind and its distance in database units, or nothing.
proc nearest_spare {kind x y} {
    set best ""
    set best_distance ""
    dict for {cluster cells} $::spare_clusters {
        lassign [cluster_middle $cluster] middle_x middle_y
        set distance [expr {abs($middle_x - $x) + abs($middle_y - $y)}]
        foreach inst $cells {
            if {[string match -nocase ${kind}_* [[$inst getMaster] getName]] && [$inst getName] ni $::spares_used
                    && [spare_free $inst] && ($best eq "" || $distance < $best_distance)} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    list $best $best_distance
}

proc spare_distance {kind x y} {
    lassign [nearest_spare $kind [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]] inst distance
    return $distance
}

proc take_spare {kind x y pins} {
    lassign [nearest_spare $kind $x $y] best best_distance
    if {$best eq ""} {
        error "metal ECO: no unused $kind spare is left"
    }
    set low [tie_net $best]
    $best setDoNotTouch 0
    $low setDoNotTouch 0
    foreach pin $pins {
        [$best findITerm $pin] disconnect
    }
    $low setDoNotTouch 1
    lappend ::spares_used [$best getName]
    puts [format "metal ECO: %s at %.1f um" [$best getName] [expr {$best_distance / [[ord::get_db_block] getDbUnitsPerMicron]}]]
    return $best
}

# A gate of a spare: the kind, its inputs as pin and net pairs, its output pin and the new net that it
# drives, near the place given in um.
proc spare_gate {kind inputs output net_name x y} {
    set block_db [ord::get_db_block]
    set inst [take_spare $kind [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] [dict keys $inputs]]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block_db $net_name]
    [$inst findITerm $output] connect $net
    return $net
}

# Instance and pin lookups of the change, which fail when the base lacks them.
# Registers are found by their RTL names. Scan flops give only the inverted output.
proc register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {$plain eq $name || [string first "$name\$" $plain] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "metal ECO: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "metal ECO: [$net getName] has no driver"
}

proc find_instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "metal ECO: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "metal ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc pin_xy {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHANGE
# A level without an ECO script keeps its base as it is.
set edit eco/$block.tcl
if {[file exists $edit]} {
    global_route -start_incremental
    source $edit
}

# NOTHING MOVED
# The edit may only connect pins. Every cell keeps its master, place and orientation, and none is added.
set moved {}
foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [cell_place $inst]} {
        lappend moved $name
    }
}
if {[llength $moved] || [llength [$block_db getInsts]] != [dict size $places]} {
    error "metal ECO: [llength $moved] cells added, moved or of another master, first [lindex $moved 0]"
}

# ROUTING
# Every net whose pins changed loses its wire and is routed again, the spares' tie nets among them.
set touched [touched_nets $pins {}]
lassign [split $signal_layers -] bottom_layer top_layer
set access_blockages [block_memory_access]
if {[llength $touched]} {
    foreach name $touched {
        set net [$block_db findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -droute_end_iter $route_iterations
} else {
    detailed_route -check_only -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer
}
foreach blockage $access_blockages {
    odb::dbObstruction_destroy $blockage
}
check_antennas -report_file $build/reports/eco_antennas.rpt
save_stage eco

# REPORTS
read_extraction $build/eco.spef
report_timing_summary eco
set after [eco_figures]
set channel [open $build/reports/eco_drc.rpt r]
set drc [regexp -all -line {^violation type} [read $channel]]
close $channel
set length_after [wire_length [$block_db getNets]]
set summary [open $build/reports/eco_summary.rpt w]
puts $summary "metal-only change on $base/final.odb, [expr {[file exists $edit] ? "edited by $edit" : "with no edit at this level"}]"
puts $summary [format "%-40s %12d" "spare cells used" [llength $spares_used]]
puts $summary [format "%-40s %12d" "nets changed" [llength $touched]]
puts $summary [format "%-40s %12.1f" "wire before, um" $length_before]
puts $summary [format "%-40s %12.1f" "wire after, um" $length_after]
puts $summary [format "%-40s %12.1f" "wire added, um" [expr {$length_after - $length_before}]]
puts $summary [format "%-40s %12d" "router violations" $drc]
puts $summary [format "\n%-40s %12s %12s" figure base change]
dict for {figure value} $before {
    puts $summary [format "%-40s %12s %12s" $figure $value [dict get $after $figure]]
}
puts $summary [format "%-40s %12.1f" "run time, s" [expr {([clock milliseconds] - $start) / 1000.0}]]
puts $summary [format "\n%-40s %12s" "worst setup slack through each changed net" ps]
foreach name [lsort $touched] {
    set paths [find_timing_paths -through [get_nets -quiet $name] -path_delay max]
    if {[llength $paths]} {
        puts $summary [format "%-40s %12s" $name [sta::format_time [[lindex $paths 0] slack] 1]]
    }
}
puts $summary "\nspares used: [join [lsort $spares_used] { }]"
puts $summary "nets changed: [join [lsort $touched] { }]"
close $summary
run_checks eco 0

# MARGINS
# The change may not take setup or hold below the level's ECO margins, or below the base's own slack
# where that is lower already. Any repair must then be made in metal too.
set misses {}
foreach {figure margin} [list "setup WNS, ps" $eco_setup_margin "hold WNS, ps" $eco_hold_margin "shift hold WNS, ps" $eco_hold_margin] {
    set floor [expr {min($margin, [dict get $before $figure])}]
    if {[dict get $after $figure] < $floor} {
        lappend misses "$figure [dict get $after $figure] under [format %.1f $floor]"
    }
}
if {[llength $misses]} {
    error "metal ECO: [join $misses {; }]"
}
