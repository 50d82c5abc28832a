# The file that a constraints line sources from the constraints' own folder, or nothing for any other line
proc sdc_sourced_file {sdc line} {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
        return [file join [file dirname $sdc] $name]
    }
    return ""
}

# Text of a constraints file, each file that it sources from its own folder read in place of the source line
proc sdc_text {sdc} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set lines {}
    foreach line [split $text \n] {
        set sourced [sdc_sourced_file $sdc $line]
        if {$sourced eq ""} {
            lappend lines $line
        } else {
            lappend lines [sdc_text $sourced]
        }
    }
    join $lines \n
}

# One figure of the clock from a constraints file and the files that it sources. A figure that no line sets,
# or that several lines set, is an error.
proc sdc_figure {sdc name} {
    set patterns {
        period            {^create_clock .*-period ([0-9.]+)}
        setup_uncertainty {^set_clock_uncertainty -setup ([0-9.]+)}
        hold_uncertainty  {^set_clock_uncertainty -hold ([0-9.]+)}
        late_cell_derate  {^set_timing_derate -late ([0-9.]+) -cell_delay$}
    }
    if {![dict exists $patterns $name]} {
        error "sdc_figure: no figure $name"
    }
    set values [lmap {line value} [regexp -all -inline -line [dict get $patterns $name] [sdc_text $sdc]] {set value}]
    set label [string map {_ " "} $name]
    switch [llength $values] {
        0 { error "$sdc: no $label" }
        1 { return [lindex $values 0] }
        default { error "$sdc: $label set [llength $values] times" }
    }
}
