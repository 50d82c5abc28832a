# Checks that stop the flow. Each writes its findings into the stage's check report and
# returns a fault count, in which the unconstrained endpoints count as one.

# Once the tree is built, the port delays name a reference pin, and the timer then lists input ports that
# drive nothing (ack_data[9:0] at the top) among the unconstrained endpoints. Such a port ends no path,
# so it is left out of the count and named in the report.
# Timer warnings that the check prints on the way, such as an output's resolved -max under its -min at
# 1 GHz, are named in the report and not taken for endpoints.
proc check_endpoints {channel} {
    with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
    set endpoints {}
    set unloaded {}
    set warnings {}
    foreach line [split [string trim $text] \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Warning:* $name]} continue
        if {[string match {\[WARNING *} $name]} {
            lappend warnings $name
            continue
        }
        set port [get_ports -quiet $name]
        if {[llength $port] == 1 && [get_property $port direction] eq "input" &&
                [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
            lappend unloaded $name
        } else {
            lappend endpoints $name
        }
    }
    if {[llength $unloaded]} {
        puts $channel "input ports that drive nothing: [join $unloaded]"
    }
    if {[llength $warnings]} {
        puts $channel "timer warnings during the check:\n[join $warnings \n]"
    }
    if {[llength $endpoints] == 0} {
        return 0
    }
    puts $channel "unconstrained endpoints:\n[join $endpoints \n]"
    return 1
}

# Macros must be placed and held, inside the core, clear of one another and in an orientation that
# their LEF allows.
proc check_macros {channel} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set faults 0
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts $channel "macro $name is [$inst getPlacementStatus], not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts $channel "macro $name lies outside the core"
            incr faults
        }
        set orient [$inst getOrient]
        set allowed {R0}
        if {[$master getSymmetryY]} { lappend allowed MY }
        if {[$master getSymmetryX]} { lappend allowed MX }
        if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
        if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
        if {$orient ni $allowed} {
            puts $channel "macro $name has orientation $orient, which its symmetry does not allow"
            incr faults
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts $channel "macros $name and $other overlap"
                incr faults
            }
        }
        lappend boxes $name $box
    }
    return $faults
}

# Every supply pin of every instance is on VDD or VSS, and both grids reach their loads.
proc check_supplies {channel floorplanning} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                puts $channel "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                incr faults
            }
        }
    }
    foreach net {VDD VSS} {
        set options [expr {$floorplanning ? {-floorplanning} : {}}]
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            puts $channel "grid $net: $message"
            incr faults
        }
    }
    return $faults
}

proc run_checks {stage floorplanning} {
    set file $::build/reports/${stage}_checks.rpt
    set channel [open $file w]
    set faults [check_endpoints $channel]
    incr faults [check_macros $channel]
    incr faults [check_supplies $channel $floorplanning]
    puts $channel "faults $faults"
    close $channel
    if {$faults} {
        error "$stage: $faults checks failed, see $file"
    }
}
