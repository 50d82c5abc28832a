source flow/common.tcl
source flow/$block/setup.tcl
source flow/sdc_figures.tcl

set corner $env(CORNER)
set source $env(ABSTRACT_FROM)
set abstract $build/abstract
file mkdir $abstract

read_kit [string toupper $corner]
read_db $build/$source.odb

# CONSTRAINTS
# The views are written without the driving cells of the ports. A driving cell at the clock port would
# be counted into every arc of the view and again at the level above, which drives the pin itself. The
# copy stands in another folder, so a file that the constraints source from their own folder is written
# into it in place of the source line.
proc copy_constraints {sdc channel} {
    set sdc_in [open $sdc]
    foreach line [split [read $sdc_in] \n] {
        set sourced [sdc_sourced_file $sdc $line]
        if {$sourced ne ""} {
            copy_constraints $sourced $channel
        } elseif {![string match set_driving_cell* [string trimleft $line]]} {
            puts $channel $line
        }
    }
    close $sdc_in
}
set sdc_out [open $abstract/$block.views.sdc w]
copy_constraints $env(SDC_FUNC) $sdc_out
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

# BUDGET VIEW
# The level above repairs hold at the partition's inputs against their budgets, not against the little
# that this layout needs. The fast view is written again with each input's hold requirement taken from
# its -min delay: the reference register's early arrival plus the delay, less the hold uncertainty, which
# the level above adds again. The requirement is the same at every transition.
proc block_end {text open} {
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $index } }
        }
    }
    error "abstract: unbalanced braces from offset $open"
}

proc hold_requirements {sdc hold_uncertainty} {
    write_sdc $sdc
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set requirements [dict create]
    foreach item [lindex [resolve_port_delays $text min] 1] {
        lassign $item direction bound objects line resolved delay
        if {$direction ne "input"} continue
        foreach port [eval list $objects] {
            dict set requirements [get_full_name $port] [expr {$delay - $hold_uncertainty}]
        }
    }
    return $requirements
}

proc write_budget_view {view budget_view requirements} {
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {![regsub {library \(([^)]+)\)} $text {library (\1_budget)} text]} {
        error "abstract: no library line in $view"
    }
    set pieces {}
    set done 0
    set written {}
    set missing {}
    set found {}
    foreach {match name_span} [regexp -all -indices -inline {pin\("([^"]+)"\) \{} $text] {
        lassign $match first open
        if {$first < $done} continue
        set name [string range $text {*}$name_span]
        if {![dict exists $requirements $name]} continue
        lappend found $name
        set last [block_end $text $open]
        set pin_text [string range $text $first $last]
        set value [format %.2f [dict get $requirements $name]]
        set timings {}
        set count 0
        foreach timing [regexp -all -indices -inline {timing\(\) \{} $pin_text] {
            set start [lindex $timing 0]
            set end [block_end $pin_text [lindex $timing 1]]
            set group [string range $pin_text $start $end]
            if {[string match "*timing_type : hold_rising;*" $group]} {
                while {[regexp -indices {values\("[^;]*\);} $group span]} {
                    set table [string range $group {*}$span]
                    regsub -all {[-0-9.]+(?=[,"])} $table $value table
                    set group [string replace $group {*}$span [string map {values( VALUES(} $table]]
                }
                set group [string map {VALUES( values(} $group]
                lappend timings $start $end $group
                incr count
            }
        }
        if {$count == 0} {
            if {[string match "*timing_type : setup_rising;*" $pin_text]} {
                error "abstract: $name has a setup check but no hold check in $view"
            }
            lappend missing $name
            continue
        }
        foreach {start end group} [lsort -stride 3 -integer -index 0 -decreasing $timings] {
            set pin_text [string replace $pin_text $start $end $group]
        }
        lappend pieces [string range $text $done [expr {$first - 1}]] $pin_text
        set done [expr {$last + 1}]
        lappend written $name
    }
    lappend pieces [string range $text $done end]

    # An input with a budget but no pin in the view would leave the level above without that budget, so the
    # view is not written.
    set absent [lmap name [dict keys $requirements] {
        if {$name in $found} continue
        set name
    }]
    if {[llength $absent]} {
        error "abstract: [llength $absent] inputs with a hold budget have no pin in $view: [join $absent {, }]"
    }
    set channel [open $budget_view w]
    puts -nonewline $channel [join $pieces ""]
    close $channel
    return [list $written $missing]
}

if {$corner eq "fast"} {
    set hold_uncertainty [sdc_figure $env(SDC_FUNC) hold_uncertainty]
    set requirements [hold_requirements $abstract/budget_delays.sdc $hold_uncertainty]
    lassign [write_budget_view $abstract/${block}_fast.lib $abstract/${block}_fast_budget.lib $requirements] written missing
    set report [open $build/reports/abstract_budget_view.rpt w]
    puts $report [format "%-24s %12s" input "hold, ps"]
    foreach name [lsort -dictionary $written] {
        puts $report [format "%-24s %12.2f" $name [dict get $requirements $name]]
    }
    puts $report "\n[llength $written] inputs take their budget, [llength $missing] with a budget reach no register: [join $missing {, }]"
    close $report
    file delete $abstract/budget_delays.sdc
}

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
