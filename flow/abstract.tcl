source flow/common.tcl
source flow/$block/setup.tcl

set corner $env(CORNER)
set source $env(ABSTRACT_FROM)
set abstract $build/abstract
file mkdir $abstract

read_kit [string toupper $corner]
read_db $build/$source.odb

# CONSTRAINTS
# The views are written without the driving cells of the ports. A driving cell at the clock port would
# be counted into every arc of the view and again at the level above, which drives the pin itself.
set sdc_in [open $env(SDC_FUNC)]
set sdc_out [open $abstract/$block.views.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match set_driving_cell* [string trimleft $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out

set tree_built [expr {$source ni {floorplan place}}]
set ::clock_tree_built $tree_built
read_constraints $abstract/$block.views.sdc
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
set_wires

# A routed database is extracted. Before routing the wires are estimated from the placement.
if {$source in {route final}} {
    extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

# TIMING VIEW
# One corner a session, because with both loaded every view would take the slow clock to output.
write_timing_model -library_name ${block}_$corner $abstract/${block}_$corner.lib
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/abstract_${corner}_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build/reports/abstract_${corner}_timing.rpt

# LAYOUT VIEW
# Every layer that the partition uses is closed over its whole outline, so the level above routes
# over it on M7 alone and reaches the pins at the edge.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract/$block.lef

    # The partition is placed in mirrored pairs, so its view allows the mirror about the vertical axis
    # (MY), which keeps its rows in place.
    set channel [open $abstract/$block.lef]
    set text [read $channel]
    close $channel
    if {![regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  SYMMETRY Y ;\n" text]} {
        error "abstract: no CLASS BLOCK line in $abstract/$block.lef"
    }
    set channel [open $abstract/$block.lef w]
    puts -nonewline $channel $text
    close $channel
}
