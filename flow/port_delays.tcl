# Splits a port delay that write_sdc wrote with a reference pin into direction, delay, options, pin name
# and objects. A line without a reference pin gives an empty list, and one that the pattern can't read
# stops the session, because its delay would keep the reference pin unresolved.
proc parse_port_delay {line} {
    if {![string match "*-reference_pin*" $line]} {
        return {}
    }
    if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
            -> direction delay options name objects]} {
        error "a port delay with a reference pin that can't be read: $line"
    }
    return [list $direction $delay $options $name $objects]
}

# The port delays name a register clock pin near the mean clock arrival as their reference. The sign-off's
# timer adds that pin's late arrival to a -max delay and its early arrival to a -min delay, where the layout
# tool's timer takes the other arrival for an output delay, and read a far partition's scan input 17 ps
# better than the sign-off. Each delay of the bounds given (max, min) is set again with the arrival added
# as a number: the latest over the corners loaded for -max, the earliest for -min. A session with both
# corners keeps the -min delays' reference pin, as one number can't serve both corners' hold.
proc resolve_port_references {file bounds} {
    write_sdc $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    foreach line [split $text \n] {
        set port_delay [parse_port_delay $line]
        if {[llength $port_delay] == 0} continue
        lassign $port_delay direction delay options name objects
        if {![regexp -- {-(max|min)} $options -> bound] || $bound ni $bounds} continue
        set arrival [get_property [get_pins $name] [expr {$bound eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
        set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        unset_${direction}_delay -clock [get_clocks clk] -$bound {*}[eval list $objects]
        eval set_${direction}_delay $delay $options $objects
    }
}
