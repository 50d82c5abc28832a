source flow/common.tcl

set mode $env(MODE)
set corner $env(CORNER)
set handoff $env(HANDOFF)
set source_sdc constraints/$block$env(GRADE_SUFFIX).$mode.sdc
set spef $handoff/${block}_$corner.spef
set sdc $handoff/$block.$mode.$corner.sdc

read_kit [string toupper $corner] 0
read_def $build/final.def
read_spef $spef

# CONSTRAINTS
# The port delays of the project's constraints count from the mean clock arrival at the registers. Once
# the tree is built they name as reference pin the register clock pin nearest that mean at this corner.
# The hold budgets of a corner are chosen by the name that the sign-off gives it.
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $corner
read_constraints $source_sdc
set_propagated_clock [all_clocks]
write_sdc $sdc.written
set channel [open $sdc.written]
set text [read $channel]
close $channel
file delete $sdc.written

# REFERENCE ARRIVALS
# Timers read a reference pin differently, so each delay is written with its reference pin's arrival as a
# number, in the sign-off's sense (flow/port_delays.tcl).
lassign [resolve_port_delays $text {max min}] arrivals delays
if {[dict size $arrivals] == 0} {
    error "handoff: the constraints of $source_sdc name no reference pin, so their port delays ignore the tree"
}
set resolved [dict create]
foreach item $delays {
    dict set resolved [lindex $item 3] [lindex $item 4]
}
set lines {}
set rewritten 0
foreach line [split $text \n] {
    if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} continue

    # The driving cell is written with this corner's library. Without it each corner takes its own.
    if {[string match set_driving_cell* $line]} {
        regsub { -library \S+} $line {} line
    }
    if {[dict exists $resolved $line]} {
        set line [dict get $resolved $line]
        incr rewritten
    } elseif {[string match "*-reference_pin*" $line]} {
        error "handoff: a reference pin is left in: $line"
    }
    lappend lines $line
}

# DERIVATION
set header [list \
    "# Written by flow/handoff_sdc.tcl from $build/final.def, ${block}_$corner.spef and $source_sdc," \
    "# for the mode $mode at the $corner corner. Times are in ps and capacitances in fF, the kit's units." \
    "#" \
    "# The port budgets count from the mean clock arrival at the registers, here [format %.1f [mean_clock_arrival clk]] ps at the" \
    "# $corner corner. The register clock pin nearest it stands for it, and its arrival is added to each" \
    "# input delay and taken from each output delay, late for -max and early for -min ($rewritten delays):"]
foreach name [lsort [dict keys $arrivals]] {
    lassign [dict get $arrivals $name] late early
    lappend header "#   $name" [format "#   late %.1f ps, early %.1f ps" $late $early]
}

set channel [open $sdc w]
puts $channel [join [concat $header {""} $lines] \n]
close $channel
