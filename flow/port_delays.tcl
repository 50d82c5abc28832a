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
# better than the sign-off. Each delay of the bounds given (max, min) in write_sdc's text is resolved with
# the arrival as a number: the latest over the corners loaded for -max, the earliest for -min. The result
# is a list of the reference pins with their late and early arrival, and of the delays, each with its
# direction, bound, objects, original line, resolved line, and the resolved delay and options.
proc resolve_port_delays {text bounds} {
    set arrivals [dict create]
    set delays {}
    foreach line [split $text \n] {
        set port_delay [parse_port_delay $line]
        if {[llength $port_delay] == 0} continue
        lassign $port_delay direction delay options name objects
        if {[regexp -- {-max} $options] == [regexp -- {-min} $options] || [regexp -- {-clock_fall} $options]} {
            error "a port delay with no single bound or on a falling edge: $line"
        }
        regexp -- {-(max|min)} $options -> bound
        if {$bound ni $bounds} continue
        if {![dict exists $arrivals $name]} {
            set pin [get_pins $name]
            dict set arrivals $name [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        }
        lassign [dict get $arrivals $name] late early
        set arrival [expr {$bound eq "max" ? $late : $early}]
        set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        lappend delays [list $direction $bound $objects $line \
            [format "set_%s_delay %.4f %s %s" $direction $delay $options $objects] $delay $options]
    }
    return [list $arrivals $delays]
}

# The same in a session: each delay is set again with its arrival as a number. A session with both corners
# keeps the -min delays' reference pin, as one number can't serve both corners' hold.
proc resolve_port_references {file bounds} {
    write_sdc $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    lassign [resolve_port_delays $text $bounds] arrivals delays
    foreach item $delays {
        lassign $item direction bound objects line resolved delay options
        unset_${direction}_delay -clock [get_clocks clk] -$bound {*}[eval list $objects]
        eval set_${direction}_delay $delay $options $objects
    }
}
