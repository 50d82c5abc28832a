source flow/sdc_figures.tcl

set block_db [ord::get_db_block]

# PLACEMENT REGIONS
# The regions held the registers of the foot, the north end and the spine stages through placement. The
# legalizer keeps every other cell out of them, so the tree's buffers and the later repairs of the foot's
# and the north end's logic piled up in the spine's throat above the foot, and detailed routing failed
# there. The regions are dropped now that the cells stand.
foreach group [$block_db getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block_db getRegions] {
    odb::dbRegion_destroy $region
}

# CLOCK SINKS
# The clock port's loads are split by query into the partitions' clock pins and the top's own sinks
# (clock gates and the registers that no gate drives).
set clock_net [[$block_db findBTerm [get_full_name [get_ports $clock_port]]] getNet]
set partition_pins {}
set own_sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
        lappend partition_pins $iterm
    } else {
        lappend own_sinks $iterm
    }
}
if {[llength $partition_pins] == 0 || [llength $partition_pins] % 2} {
    error "clock: [llength $partition_pins] partition clock pins on [$clock_net getName], not pairs"
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

set spine_middle 0.0
foreach iterm $partition_pins {
    set spine_middle [expr {$spine_middle + [lindex [pin_xy $iterm] 0] / [llength $partition_pins]}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "clock: [$inst getName] has no input"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock: [$inst getName] has no output"
}

proc add_buffer {cell name pins x y} {
    set inst [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $pins {pin_name $iterm}] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    if {[llength $inst] != 1} {
        error "clock: no buffer $name"
    }
    return [[ord::get_db_block] findInst [get_full_name $inst]]
}

# TAPS
# A pair's two clock pins face each other across the spine at the same height. Its tap stands midway
# between them and drives both, so the two partitions see the same wire.
set pairs [dict create]
foreach iterm $partition_pins {
    lassign [pin_xy $iterm] x y
    dict lappend pairs [format %.3f $y] $iterm
}
set taps {}
foreach y [lsort -real [dict keys $pairs]] {
    set pins [dict get $pairs $y]
    if {[llength $pins] != 2} {
        error "clock: [llength $pins] partition clock pins at y $y um"
    }
    set tap [add_buffer $clock_tap_buffer clock_tap[llength $taps] $pins $spine_middle $y]
    lappend taps [list $y [input_pin $tap] [output_net $tap]]
}

# TRUNK
# A binary tree over the taps: each node stands midway between the two nodes or taps that it drives, so
# every tap sees the same wire length as the farthest one.
set trunk_nets [lmap tap $taps {lindex $tap 2}]
proc build_node {nodes level} {
    if {[llength $nodes] == 1} {
        return [lindex $nodes 0]
    }
    set half [expr {[llength $nodes] / 2}]
    set lower [build_node [lrange $nodes 0 [expr {$half - 1}]] [expr {$level + 1}]]
    set upper [build_node [lrange $nodes $half end] [expr {$level + 1}]]
    set y [expr {([lindex $lower 0] + [lindex $upper 0]) / 2}]
    set name clock_node${level}_[llength $::trunk_nets]
    set inst [add_buffer $::clock_trunk_buffer $name [list [lindex $lower 1] [lindex $upper 1]] $::spine_middle $y]
    lappend ::trunk_nets [output_net $inst]
    return [list $y [input_pin $inst]]
}
lassign [build_node $taps 0] root_y root_pin

# The root's wire from the clock pin is shared by every tap. It gets repeaters at equal steps.
set clock_box [[lindex [[$block_db findBTerm [$clock_net getName]] getBPins] 0] getBBox]
set port_y [ord::dbu_to_microns [$clock_box yMax]]
set steps [expr {max(1, int(ceil(($root_y - $port_y) / $clock_repeater_distance)))}]
set next $root_pin
for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
    set y [expr {$port_y + $clock_foot_offset + $step * ($root_y - $port_y - $clock_foot_offset) / $steps}]
    set inst [add_buffer $clock_trunk_buffer clock_root$step [list $next] $spine_middle $y]
    lappend trunk_nets [output_net $inst]
    set next [input_pin $inst]
}
puts [format "clock: %d taps, root at y %.1f um, %d repeaters from the clock pin" [llength $taps] $root_y $steps]

# The trunk's nets get double spacing. A double width is left out, because M5 to M7 have no such width in
# their tables and the router draws the least width, while the estimate would halve the resistance. The
# nets that the buffers above made are marked as clock nets, or the estimate prices them as signals.
create_ndr -name clock_trunk -spacing [list $clock_trunk_layers *2]
foreach net $trunk_nets {
    $net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Kind of a master in the timing libraries, cached by name.
set master_kinds [dict create]
proc master_kind {master} {
    set name [$master getName]
    if {![dict exists $::master_kinds $name]} {
        set kind other
        if {[$master isBlock]} {
            set kind block
        } else {
            set cell [lindex [get_lib_cells -quiet */$name] 0]
            if {$cell ne ""} {
                if {[get_property $cell is_clock_gate]} {
                    set kind gate
                } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    set kind buffer
                } elseif {[get_property $cell is_sequential]} {
                    set kind register
                }
            }
        }
        dict set ::master_kinds $name $kind
    }
    return [dict get $::master_kinds $name]
}

# OWN BRANCHES
# The top's own sinks take the clock where the partitions do, at a tap's input, so that both share the
# whole trunk. Each branch stands beside the tap nearest to its sinks, clock gates and the registers that no
# gate drives on separate branches. The trees below are left to the tree builder, and each branch is
# delayed afterwards to meet the partitions' internal flops. The spare flops get branches of their own: on
# the nearest register leaf, a tap's few spine registers took up to nine and arrived 8 ps past the rest.
set spare_flop_pins [spare_flop_clock_pins]
set sites [lsort -real -index 0 [lmap tap $taps {list [lindex $tap 0] [[lindex $tap 1] getNet]}]]
set groups [dict create]
foreach iterm $own_sinks {
    lassign [pin_xy $iterm] x y
    set nearest 0
    for {set index 1} {$index < [llength $sites]} {incr index} {
        if {abs([lindex $sites $index 0] - $y) < abs([lindex $sites $nearest 0] - $y)} {
            set nearest $index
        }
    }
    if {$iterm in $spare_flop_pins} {
        set kind spares
    } elseif {[master_kind [[$iterm getInst] getMaster]] eq "gate"} {
        set kind gates
    } else {
        set kind registers
    }
    dict lappend groups [list $nearest $kind] $iterm
}
set branches {}
dict for {key pins} [lsort -stride 2 -index 0 $groups] {
    lassign $key index kind
    lassign [lindex $sites $index] site_y site_net
    set offset [dict get [list gates -$clock_branch_offset registers $clock_branch_offset \
        spares [expr {2 * $clock_branch_offset}]] $kind]
    set inst [add_buffer $clock_branch_buffer clock_branch${index}_$kind $pins $spine_middle [expr {$site_y + $offset}]]
    set input [input_pin $inst]
    $input disconnect
    $input connect $site_net
    lappend branches [list $inst $index]
    puts [format "clock: branch of %s at y %.1f um on %s, %d sinks" $kind $site_y [$site_net getName] [llength $pins]]
}

# Nets of clock gates below a net, and the register clock pins that it reaches through gates and buffers.
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [master_kind [[$iterm getInst] getMaster]] {
            gate {
                set below [output_net [$iterm getInst]]
                lappend found $below {*}[gated_nets $below]
            }
            buffer {
                lappend found {*}[gated_nets [output_net [$iterm getInst]]]
            }
        }
    }
    return $found
}

proc register_clock_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [master_kind [[$iterm getInst] getMaster]] {
            gate - buffer {
                lappend found {*}[register_clock_pins [output_net [$iterm getInst]]]
            }
            register {
                lappend found [pin_name $iterm]
            }
        }
    }
    return $found
}

# CLOCK GATES
# The wrapper's gate is the smallest. A stronger one drives its registers directly, which saves the three
# levels that the tree builder puts below a weak gate, and only the widest gated nets still get a tree.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
foreach iterm $own_sinks {
    set inst [$iterm getInst]
    if {[master_kind [$inst getMaster]] eq "gate"} {
        $inst swapMaster $gate_master
    }
}

detailed_placement

# TREES BELOW THE BRANCHES
# Only the branches and the widest gated nets below them are given to the tree builder, which leaves the
# trunk as it stands.
set tree_nets {}
foreach branch $branches {
    set inst [lindex $branch 0]
    set net [output_net $inst]
    lappend tree_nets [$net getName]
    foreach below [gated_nets $net] {
        if {[llength [$below getITerms]] - 1 > $clock_gate_fanout} {
            lappend tree_nets [$below getName]
        }
    }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# PARTITION INSERTION DELAY
# The partitions' own tree at each corner, from the clock tree paths of that corner's timing view at the
# sharpest input edge. The view's paths carry no derate, so they take the late one of the constraints, as
# the arrivals that they are compared with do.
proc liberty_insertion {file pin} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "clock: $file has no pin $pin"
    }
    set range {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
        if {$at < 0 || ![regexp -start $at {values\("([0-9.]+)} $text -> value]} {
            error "clock: $file has no ${kind}_clock_tree_path on $pin"
        }
        lappend range $value
    }
    return $range
}

set late_derate [sdc_figure $env(SDC_FUNC) late_cell_derate]
set clock_pin_name [[[lindex $partition_pins 0] getMTerm] getName]
set scenes {slow fast}
set insertion [dict create]
foreach scene $scenes views [list $env(PARTITION_SLOW_LIBS) $env(PARTITION_FAST_LIBS)] {
    dict set insertion $scene [lmap value [liberty_insertion [lindex $views 0] $clock_pin_name] {
        expr {$value * $late_derate}
    }]
    puts [format "clock: partition insertion at %s %.1f to %.1f ps, from its timing view" $scene {*}[dict get $insertion $scene]]
}

# BRANCH DELAYS
# Each branch is delayed by buffers at its root until the middle of its registers' arrivals meets the
# middle of the partitions' flop arrivals at both corners. On a branch of clock gates, the root is delayed
# until the latest gate meets that aim, and every other gate then by buffers at its own clock pin, so that
# the scan chains, which pass from gate to gate, see little skew in shift.
proc late_arrival {pin scene} {
    with_output_to_variable report {report_arrival -scene $scene -digits 3 [get_pins $pin]}
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} {
        error "clock: no rising clock arrival at $pin in $scene: $report"
    }
    return $late
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Middle of the earliest and the latest arrival of a set of registers at each corner.
proc middle_arrivals {registers} {
    set middles [dict create]
    foreach scene $::scenes {
        set arrivals [lmap pin $registers {late_arrival $pin $scene}]
        dict set middles $scene [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
    }
    return $middles
}

# How far a set of registers still lies below the aim at the corner where it is nearest to it.
proc shortfall {arrivals} {
    tcl::mathfunc::min {*}[lmap scene $::scenes {expr {[dict get $::aims $scene] - [dict get $arrivals $scene]}}]
}

# The larger of the two corners' distances from the aim, with an added delay of each corner's step.
proc aim_error {arrivals {steps {}}} {
    tcl::mathfunc::max {*}[lmap scene $::scenes {
        set step [expr {[dict exists $steps $scene] ? [dict get $steps $scene] : 0.0}]
        expr {abs([dict get $::aims $scene] - [dict get $arrivals $scene] - $step)}
    }]
}

# Buffers go in ahead of a pin while one more buffer of the last measured step would bring both corners
# closer to their aim. The first step is a guess, the next ones are measured.
proc delay_pin {input registers} {
    set arrivals [middle_arrivals $registers]
    set steps [dict create slow $::clock_delay_step fast [expr {$::clock_delay_step * $::clock_delay_fast_share}]]
    lassign [[$input getInst] getLocation] x y
    while {[aim_error $arrivals $steps] < [aim_error $arrivals]} {
        set delay [add_buffer $::clock_delay_buffer clock_delay[llength $::delays] [list $input] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        lappend ::delays [$delay getName]
        set input [input_pin $delay]
        estimate_parasitics -placement
        set now [middle_arrivals $registers]
        foreach scene $::scenes {
            dict set steps $scene [expr {[dict get $now $scene] - [dict get $arrivals $scene]}]
        }
        set arrivals $now
    }
    return $arrivals
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [get_property [get_pins [pin_name $iterm]] is_clock]} {
            return $iterm
        }
    }
    error "clock: [$inst getName] has no clock pin"
}

proc set_aims {} {
    foreach scene $::scenes {
        set arrivals [lmap iterm $::partition_pins {late_arrival [pin_name $iterm] $scene}]
        dict set ::aims $scene [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0 \
            + [mean [dict get $::insertion $scene]]}]
        puts [format "clock: %s, partition clock pins %.1f to %.1f ps, own registers aimed at %.1f ps" $scene \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [dict get $::aims $scene]]
    }
}

proc format_arrivals {arrivals} {
    join [lmap scene $::scenes {format "%s %.1f" $scene [dict get $arrivals $scene]}] ", "
}

# Registers of a branch that decide its root's delay: those of its latest gate, which has the least
# shortfall (the first one on a tie), or all of them on a branch without gates.
proc lead_registers {inst} {
    set sets [lmap net [gated_nets [output_net $inst]] {register_clock_pins $net}]
    if {![llength $sets]} {
        return [register_clock_pins [output_net $inst]]
    }
    lindex [lsort -real -increasing -index 0 [lmap registers $sets {
        list [shortfall [middle_arrivals $registers]] $registers
    }]] 0 1
}

proc branch_leads {} {
    lmap branch $::branches {
        set inst [lindex $branch 0]
        list [$inst getName] [middle_arrivals [lead_registers $inst]]
    }
}

set aims [dict create]
set_aims

# PARTITION DELAY
# A branch can only be delayed. Where one lands past the aim with no delay at all, as the foot's deepest
# gates do, every tap gets the same buffers between it and its partitions' pins, until that branch is no
# longer late at one of the corners. It and the other branches are then delayed to the new aim.
proc latest_lead {} {
    set worst {}
    foreach lead [branch_leads] {
        lassign $lead name arrivals
        set over [dict create]
        foreach scene $::scenes {
            dict set over $scene [expr {[dict get $arrivals $scene] - [dict get $::aims $scene]}]
        }
        if {![llength $worst] || [tcl::mathfunc::min {*}[dict values $over]] > [tcl::mathfunc::min {*}[dict values [lindex $worst 1]]]} {
            set worst [list $name $over]
        }
    }
    return $worst
}

set tap_delays {}
lassign [latest_lead] lead_branch lead
puts [format "clock: %s lands %s ps past the aim with no delay" $lead_branch [format_arrivals $lead]]
while {[tcl::mathfunc::min {*}[dict values $lead]] > 0} {
    set taps [lmap tap $taps {
        lassign $tap y input net
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        set inst [add_buffer $clock_tap_delay_buffer clock_tap_delay[llength $tap_delays] $loads $spine_middle $y]
        lappend tap_delays [$inst getName]
        set delay_net [output_net $inst]
        $delay_net setSigType CLOCK
        assign_ndr -ndr clock_trunk -net [$delay_net getName]
        lappend trunk_nets $delay_net
        list $y $input $delay_net
    }]
    estimate_parasitics -placement
    set_aims
    lassign [latest_lead] lead_branch lead
    puts [format "clock: %d tap delays, %s now %s ps past the aim" [expr {[llength $tap_delays] / [llength $taps]}] \
        $lead_branch [format_arrivals $lead]]
}

set delays {}
foreach branch $branches {
    set inst [lindex $branch 0]
    set registers [register_clock_pins [output_net $inst]]
    set before [middle_arrivals $registers]
    set gates [lmap net [gated_nets [output_net $inst]] {
        list [[$net getFirstOutput] getInst] [register_clock_pins $net]
    }]
    delay_pin [input_pin $inst] [lead_registers $inst]
    foreach gate $gates {
        delay_pin [clock_pin [lindex $gate 0]] [lindex $gate 1]
    }
    set after [middle_arrivals $registers]
    puts [format "clock: %s, %d registers, middle arrival %s ps, %s ps after delays, %.1f ps from the aim" \
        [$inst getName] [llength $registers] [format_arrivals $before] [format_arrivals $after] [aim_error $after]]
}
puts "clock: [llength $delays] delay buffers"

# TRUNK HELD
# The trunk, its taps and the branch delays are kept out of every later repair.
set trunk_insts {}
foreach net $trunk_nets {
    lappend trunk_insts [[[$net getFirstOutput] getInst] getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $partition_master} {
            lappend trunk_insts [[$iterm getInst] getName]
        }
    }
}
set trunk_insts [lsort -unique $trunk_insts]
set_dont_touch [get_cells [concat $trunk_insts $delays]]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]

detailed_placement

# REPORT
# Late arrivals at the partitions' clock pins and at the top's own registers at each corner, and the span
# of the late arrivals across both levels with the partitions' own insertion added.
proc report_arrivals {file} {
    set channel [open $file w]
    foreach scene $::scenes {
        set insertion [dict get $::insertion $scene]
        puts $channel [format "%s: partition insertion %.1f to %.1f ps, from its timing view" $scene {*}$insertion]
        puts $channel [format "\n%-30s %9s %10s %9s" "partition clock pin" late "flops from" "flops to"]
        set lows {}
        set highs {}
        foreach iterm $::partition_pins {
            set late [late_arrival [pin_name $iterm] $scene]
            lappend lows [expr {$late + [lindex $insertion 0]}]
            lappend highs [expr {$late + [lindex $insertion 1]}]
            puts $channel [format "%-30s %9.1f %10.1f %9.1f" [pin_name $iterm] $late [lindex $lows end] [lindex $highs end]]
        }
        puts $channel [format "\n%-30s %9s %10s %9s %9s" "own branch" registers earliest mean latest]
        foreach branch $::branches {
            set inst [lindex $branch 0]
            set lates [lmap pin [register_clock_pins [output_net $inst]] {late_arrival $pin $scene}]
            lappend lows [tcl::mathfunc::min {*}$lates]
            lappend highs [tcl::mathfunc::max {*}$lates]
            puts $channel [format "%-30s %9d %10.1f %9.1f %9.1f" [$inst getName] [llength $lates] [lindex $lows end] \
                [mean $lates] [lindex $highs end]]
        }
        set low [tcl::mathfunc::min {*}$lows]
        set high [tcl::mathfunc::max {*}$highs]
        puts $channel [format "\n%s, both levels, late: %.1f to %.1f ps, skew %.1f ps\n" $scene $low $high [expr {$high - $low}]]
    }
    close $channel
}
report_arrivals $build/reports/cts_levels.rpt
