source flow/common.tcl
source flow/checks.tcl
source flow/$block/setup.tcl

set start [clock milliseconds]
open_stage route 1 $repair_corners

# The repair works on the sign-off's extraction of the routed DEF (route.spef). The router's own extraction
# read the clock trunk at FF 10 ps faster at the partitions' pins and 15 ps faster at the north end, so
# hold repaired on it fell short of the margin there in the sign-off.
read_parasitics $build/route.spef
report_timing_summary eco_start
set before [eco_figures]

# MISSES
set misses [eco_misses $eco_setup_margin $eco_hold_margin $eco_slew_margin]
set summary [open $build/reports/eco_summary.rpt w]
if {[llength $misses] == 0} {
    puts $summary "nothing to repair: the routed database is saved as it was read"
} else {
    puts $summary "misses on the routed database:\n  [join $misses "\n  "]"
}
close $summary
puts "ECO: [expr {[llength $misses] ? "[llength $misses] kinds of miss to repair" : "nothing to repair"}]"

set block_db [ord::get_db_block]
set changed_cells {}
set touched {}
set fill_changed 0
lassign [split $signal_layers -] bottom_layer top_layer
set access_blockages [block_memory_access]

if {[llength $misses]} {
    # REPAIR
    # Fill is taken out so that new and resized cells find room, and the session of edits collects the
    # nets for the global router.
    set fill_before [dict create]
    foreach inst [$block_db getInsts] {
        if {[[$inst getMaster] isFiller]} {
            dict set fill_before [cell_place $inst] 1
        }
    }
    set places [cell_places]
    set pins [net_pins]
    remove_fillers
    global_route -start_incremental
    source flow/$block/eco.tcl

    # LEGALIZATION
    set changed_cells [legalize_changed $places]
    check_placement -verbose

    # INCREMENTAL ROUTE
    # Each net whose pins changed or moved loses its wire, so that the router draws it anew.
    set touched [touched_nets $pins $changed_cells]
    foreach name $touched {
        set wire [[$block_db findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    # FILL
    filler_placement $fill_cells
    global_connect
    foreach inst [$block_db getInsts] {
        if {[[$inst getMaster] isFiller] && ![dict exists $fill_before [cell_place $inst]]} {
            incr fill_changed
        }
    }

    # DETAILED ROUTE
    detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -droute_end_iter $route_iterations
} else {
    # The router's check on the unchanged wiring gives the stage its DRC report.
    detailed_route -check_only -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer
}

foreach blockage $access_blockages {
    odb::dbObstruction_destroy $blockage
}

# ANTENNAS
check_antennas -report_file $build/reports/eco_antennas.rpt

# ECO DATABASE
# Saved ahead of the second extraction, as in the final stage.
save_stage eco

# REPORTS AND CHECKS
if {[llength $misses]} {
    read_extraction $build/eco.spef
}
report_timing_summary eco
report_clock_tree eco
report_vt_mix $build/reports/eco_vt.rpt
set after [eco_figures]
set channel [open $build/reports/eco_drc.rpt r]
set drc [regexp -all -line {^violation type} [read $channel]]
close $channel

set summary [open $build/reports/eco_summary.rpt a]
if {[llength $misses]} {
    puts $summary "\nroute: the sign-off's extraction of the routed DEF; eco: the router's own extraction after the repair"
}
puts $summary [format "\n%-40s %12s %12s" figure route eco]
dict for {figure value} $before {
    puts $summary [format "%-40s %12s %12s" $figure $value [dict get $after $figure]]
}
puts $summary [format "%-40s %12d" "cells added, resized or moved" [llength $changed_cells]]
puts $summary [format "%-40s %12d" "nets routed again" [llength $touched]]
puts $summary [format "%-40s %12d" "fill cells placed anew" $fill_changed]
puts $summary [format "%-40s %12d" "router violations" $drc]
puts $summary [format "%-40s %12.1f" "run time, s" [expr {([clock milliseconds] - $start) / 1000.0}]]
if {[llength $env(PARTITION_LEFS)]} {
    puts $summary "\npartitions timed at FF on their budget views: $env(PARTITION_FAST_LIBS)"
}
close $summary
run_checks eco 0
