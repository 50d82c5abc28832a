source flow/sdc_figures.tcl
source scripts/memory_derate.tcl

set corner $env(CORNER)
set mode $env(MODE)
set out $env(BUDGET_OUT)
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $::corner $::mode: $message"
}

# Port groups of the partition. Shift times every group as well, since its hold paths are those of the
# functional mode, and its scan group takes scan_en, which the functional mode holds at 0.
set groups {
    request    {req_valid req_data[*]}
    response   {rsp_valid rsp_data[*]}
    release    {rsp_release[*]}
    slot_req   {slot_req}
    init_done  {init_done}
    load_index {load_index[*]}
    marker_*   {marker_valid marker_data[*] marker_ready}
    ack_*      {ack_valid ack_data[*] ack_ready}
    mode_*     {mode_valid mode_data[*] mode_ready}
    scan       {scan_in[*] scan_out[*]}
    reset      {rst_n}
}
switch -- $mode {
    func {}
    shift { dict set groups scan {scan_en scan_in[*] scan_out[*]} }
    default { error "no port groups for mode $mode" }
}

# Functional interfaces of the top, for the clock arrival at the registers behind their ports. Bits that
# the interface specification leaves unread or constant have no register.
set interfaces [dict get {
    func {
        lookup      {lk*_req_valid lk*_req_data[*] lk*_req_ready lk*_rsp_valid lk*_rsp_data[*]}
        fabric_load {fabric_load[*]}
        marker_*    {marker_valid marker_data[*] marker_ready}
        ack_*       {ack_valid ack_data[*] ack_ready}
        mode_*      {mode_valid mode_data[*] mode_ready}
    }
    shift {}
} $mode]

# PARTITION BUDGETS
# Read from the partition's own constraints of the mode, with the hold budgets that they source: the period,
# the uncertainties and the -max and -min delay that each port gets outside the partition. A port that no
# line names fails below.
set budget_sdc constraints/rps_bank$env(GRADE_SUFFIX).$mode.sdc
set budget_period [sdc_figure $budget_sdc period]
set setup_uncertainty [sdc_figure $budget_sdc setup_uncertainty]
set hold_uncertainty [sdc_figure $budget_sdc hold_uncertainty]
set text [sdc_text $budget_sdc]
# A hold budget may be given for the fast and the slow corner, as [hold_budget FAST SLOW].
set budget_lines [regexp -all -inline -line \
    {^set_(?:input|output)_delay \S+ -(max|min) (?:(-?[0-9.]+)|\[hold_budget (-?[0-9.]+) (-?[0-9.]+)\]) \[get_ports (?:\{([^\}]+)\}|([^\s\]]+))\]} $text]
if {![llength $budget_lines]} {
    error "$budget_sdc: no port delays"
}

# Pins whose setup paths the top's constraints of this mode declare false. They are reported as such, and
# any other pin that is not timed both ways fails.
set setup_exceptions [dict get {func {{scan input}} shift {}} $mode]

proc port_budget {port side} {
    foreach {line bound plain fast slow listed single} $::budget_lines {
        if {$bound ne $side} continue
        set delay [expr {$plain ne "" ? $plain : ($::corner eq "SS" ? $slow : $fast)}]
        foreach pattern [concat $listed $single] {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} { return $delay }
        }
    }
    return ""
}

# DESIGN
set libraries [dict get {SS SLOW_LIBS FF FAST_LIBS} $corner]
foreach library [concat $env($libraries) $env(MACRO_LIBS)] { read_liberty $library }
read_verilog $env(BANK_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design rps_top

# PARASITICS
# Only drivers without a load (unused memory outputs and carries) and input ports that reach no cell may stay
# unannotated.
foreach spef [list $env(TOP_SPEF) $env(BANK_SPEF)] {
    if {![file readable $spef]} { error "no extraction $spef" }
}
read_spef $env(TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $env(BANK_SPEF)
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {$pin ne ""} {
        if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} { incr unannotated }
    } elseif {$port ne ""} {
        # An input port that reaches no cell has no net to annotate.
        if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] > 0} { incr unannotated }
    } else {
        fail "unparsed line of the annotation report: $line"
    }
}
if {$unannotated} { fail "$unannotated driven nets without parasitics" }

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/rps_top$env(GRADE_SUFFIX).$mode.sdc
apply_memory_derate $mode
set_propagated_clock [all_clocks]

# The top's port delays count from a reference register. They are resolved with its arrival as the sign-off
# reads them, as flat timing does: unresolved, this timer takes the early arrival for an output's -max
# delay, which read the paths to the top's outputs about 40 ps short at SS.
source flow/port_delays.tcl
resolve_port_references $out/port_delays_${corner}_$mode.sdc {max min}
set period [get_property [get_clocks clk] period]
if {abs($period - $budget_period) > 0.05} {
    fail "clock period $period ps against $budget_period ps in $budget_sdc"
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e15}
}

# CLOCK ARRIVALS
# Latest and earliest arrival at each register clock pin of a partition, memories included. The mean over
# its flops is the reference of the partition's budgets, as in its own constraints.
set flops [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set flops [get_full_name $pin] 1
}
set memory_clocks {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $macro] {
        if {[get_property $pin is_clock]} { lappend memory_clocks $pin }
    }
}
set clock_pins [dict create]
foreach pin [concat [all_registers -clock_pins] $memory_clocks] {
    dict set clock_pins [get_full_name $pin] $pin
}
set results {}
dict for {name pin} $clock_pins {
    if {![regexp {^(u_bank\d+)/} $name -> partition]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![finite $late] || ![finite $early]} {
        fail "no clock arrival at $name"
        continue
    }
    dict lappend late_arrivals $partition $late
    if {[dict exists $flops $name] && ![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict lappend flop_late $partition $late
        dict lappend flop_early $partition $early
    }
}
foreach partition $partitions {
    set pin [get_pins $partition/clk]
    if {![finite [get_property $pin arrival_max_rise]] || ![finite [get_property $pin arrival_min_rise]]} {
        fail "no clock arrival at $partition/clk"
    }
    set values [lsort -real [dict get $late_arrivals $partition]]
    set late_mean [expr {[tcl::mathop::+ {*}[dict get $flop_late $partition]] / [llength [dict get $flop_late $partition]]}]
    set early_mean [expr {[tcl::mathop::+ {*}[dict get $flop_early $partition]] / [llength [dict get $flop_early $partition]]}]
    set spread [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
    dict set reference $partition [list $late_mean $early_mean $spread]
    lappend results [format "clock %s pin %.1f %.1f registers %d %.1f %.1f mean %.1f %.1f" $partition \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [llength $values] \
        [lindex $values 0] [lindex $values end] $late_mean $early_mean]
}

# Registers behind the top's ports, found from each port to its first register.
dict for {interface patterns} $interfaces {
    set arrivals [dict create]
    set unregistered {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only]
        } else {
            set ends [get_fanin -to $port -startpoints_only]
        }
        set found 0
        foreach end $ends {
            if {[string first / [get_full_name $end]] < 0} continue
            foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
                if {[get_property $pin is_clock]} {
                    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
                    incr found
                }
            }
        }
        if {!$found} { lappend unregistered [get_full_name $port] }
    }
    set values [lsort -real [dict values $arrivals]]
    if {![llength $values]} {
        fail "no register behind any port of $interface"
        continue
    }
    lappend results [format "interface %s registers %d %.1f %.1f unregistered %d" $interface [llength $values] \
        [lindex $values 0] [lindex $values end] [llength $unregistered]]
    if {[llength $unregistered]} { puts "$interface: no register behind [join $unregistered {, }]" }
}

# CLOCK RECONVERGENCE
# A crossing's two clock paths share the trunk down to some pin, and the spread between the late and the
# early arrival there is pessimism that the top's timer removes, in flat timing as in its timing of the
# partition's view. The top's registers behind a partition pin are found from the pin, and each clock path
# is followed from its pin up to the clock port through buffers and clock gates.
proc clock_path {pin} {
    set path [list $pin]
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_ports -quiet -of_objects $net]]} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $inputs] > 1} {
            set inputs [lmap input $inputs {
                if {![get_property $input is_clock]} continue
                set input
            }]
        }
        if {[llength $inputs] != 1} break
        set pin [lindex $inputs 0]
        lappend path [get_full_name $driver] [get_full_name $pin]
    }
    return [lreverse $path]
}

proc shared_spread {first second} {
    set common ""
    foreach a [clock_path $first] b [clock_path $second] {
        if {$a ne $b || $a eq ""} break
        set common $a
    }
    if {$common eq ""} { return 0.0 }
    set pin [get_pins $common]
    expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}
}

# The least shared spread over the top's registers on the far side of a partition pin; none for a pin
# that meets a port or another partition's register first.
proc reconvergence {pin direction clock_pin} {
    if {$direction eq "input"} {
        set ends [get_fanin -to $pin -startpoints_only]
    } else {
        set ends [get_fanout -from $pin -endpoints_only]
    }
    set credits {}
    foreach end $ends {
        set name [get_full_name $end]
        if {[string first / $name] < 0 || [string match u_bank* $name]} { return 0.0 }
        foreach register_pin [get_pins -of_objects [get_cells -of_objects $end]] {
            if {[get_property $register_pin is_clock]} {
                lappend credits [shared_spread $register_pin $clock_pin]
            }
        }
    }
    if {![llength $credits]} { return 0.0 }
    tcl::mathfunc::min {*}$credits
}

# SLACK EACH SIDE OF THE PARTITION PINS
# Each partition pin is split at its budget as the sign-off's timer reads the partition's own constraints:
# the reference arrival is the mean late one for a -max delay and the mean early one for a -min delay, for
# inputs and outputs alike. Inside the partition both ends count from one arrival at its clk pin, so an
# input's launch moves by the spread between the early and late arrivals there, which the top's derates
# give its clock. That spread is the top's. Each outside figure is credited with the pin's reconvergence
# credit above, the spread at the last pin that the crossing's clock paths share, and the inside figures
# get none. Whether the two sides' slacks add up to the flat path's is not checked.
set credits [dict create]
foreach partition $partitions {
    lassign [dict get $reference $partition] late_mean early_mean spread
    set clock_pin [get_pins $partition/clk]
    dict for {group patterns} $groups {
        set worst [dict create]
        foreach pattern $patterns {
            set pins [get_pins -quiet $partition/$pattern]
            if {![llength $pins]} { fail "no pin $partition/$pattern" }
            foreach pin $pins {
                set name [get_full_name $pin]
                set port [string range $name [string length $partition/] end]
                set direction [get_property $pin direction]
                set max_delay [port_budget $port max]
                set min_delay [port_budget $port min]
                if {$max_delay eq "" || $min_delay eq ""} {
                    fail "$port has no budget in $budget_sdc"
                    continue
                }
                set arrival_max [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
                set required_max [expr {min([get_property $pin required_max_rise], [get_property $pin required_max_fall])}]
                set arrival_min [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
                set required_min [expr {max([get_property $pin required_min_rise], [get_property $pin required_min_fall])}]
                set excepted [expr {[lsearch -exact $setup_exceptions [list $group $direction]] >= 0}]
                set credit [reconvergence $pin $direction $clock_pin]
                dict lappend credits "$partition $group $direction" $credit
                if {$excepted && [finite $required_max]} {
                    fail "$name is excepted from setup but timed"
                    continue
                }
                if {!$excepted && (![finite $arrival_max] || ![finite $required_max])
                    || ![finite $arrival_min] || ![finite $required_min]} {
                    fail "$name is not timed on both sides"
                    continue
                }
                if {$direction eq "input"} {
                    set setup_edge [expr {$late_mean - $spread + $max_delay}]
                    set hold_edge [expr {$early_mean + $spread + $min_delay}]
                    set figures [list \
                        hold_inside [expr {$hold_edge - $required_min}] hold_outside [expr {$arrival_min - $hold_edge + $credit}]]
                    if {$excepted} {
                        lappend figures setup_inside false setup_outside false
                    } else {
                        lappend figures setup_inside [expr {$required_max - $setup_edge}] \
                            setup_outside [expr {$setup_edge - $arrival_max + $credit}]
                    }
                } else {
                    set setup_edge [expr {$late_mean + $period - $setup_uncertainty - $max_delay}]
                    set hold_edge [expr {$early_mean + $hold_uncertainty - $min_delay}]
                    set figures [list \
                        setup_inside [expr {$setup_edge - $arrival_max}] setup_outside [expr {$required_max - $setup_edge + $credit}] \
                        hold_inside [expr {$arrival_min - $hold_edge}] hold_outside [expr {$hold_edge - $required_min + $credit}]]
                }
                foreach {figure value} $figures {
                    if {$value eq "false"} {
                        dict set worst $direction $figure [list false $name]
                    } elseif {![dict exists $worst $direction $figure] || $value < [lindex [dict get $worst $direction $figure] 0]} {
                        dict set worst $direction $figure [list $value $name]
                    }
                }
            }
        }
        if {![dict size $worst]} { fail "$partition $group: no timed pin" }
        dict for {direction figures} $worst {
            dict for {figure item} $figures {
                lassign $item value name
                if {$value eq "false"} {
                    lappend results [format "slack %s %s %s %s false %s" $group $direction $partition $figure $name]
                } else {
                    lappend results [format "slack %s %s %s %s %.1f %s" $group $direction $partition $figure $value $name]
                }
            }
        }
    }
}

# The credits are logged, not tabled.
dict for {key values} $credits {
    puts [format "reconvergence credit %s: %.1f to %.1f ps" $key [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# BUDGETS AS READ
dict for {group patterns} $groups {
    set pins [get_pins [lmap pattern $patterns {string cat u_bank0/ $pattern}]]
    set ports [lsort -unique [lmap pin $pins {string range [get_full_name $pin] [string length u_bank0/] end}]]
    foreach direction {input output} {
        set members [lmap port $ports {
            if {[get_property [get_pins u_bank0/$port] direction] ne $direction} continue
            set port
        }]
        if {![llength $members]} continue
        set max_delays [lsort -unique [lmap port $members {port_budget $port max}]]
        set min_delays [lsort -unique [lmap port $members {port_budget $port min}]]
        if {[llength $max_delays] != 1 || [llength $min_delays] != 1} {
            fail "$group $direction: ports with different budgets ($max_delays, $min_delays)"
        }
        lappend results [format "budget %s %s pins %d max %s min %s" $group $direction [llength $members] \
            [lindex $max_delays 0] [lindex $min_delays 0]]
    }
}
lappend results [format "period %.1f setup %s hold %s" $period $setup_uncertainty $hold_uncertainty]

# REPORT
set file [open $out/${corner}_$mode.txt w]
foreach line $results { puts $file $line }
foreach message $failures { puts $file "fail $message" }
close $file
foreach line $results { puts $line }
puts "budget timing $corner $mode: [llength $failures] failed, figures $out/${corner}_$mode.txt"
exit [expr {[llength $failures] ? 1 : 0}]
