# The tree's wires run on M5, so they are estimated with its values rather than the platform's mean,
# which is about two and a half times the resistance.
set_wire_rc -clock -layer $clock_wire_layer

# MEMORY CLOCK PINS
# The tree builder would put the memories on a macro tree of their own, which arrives well ahead of the
# flops and makes the hold repair at the memory inputs grow. Their clock pins are taken off the clock
# before the tree is built and hung on the register tree afterwards.
set memory_clock_pins {}
foreach inst [placed_macros *] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $memory_clock_names} {
            lappend memory_clock_pins $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}

# SPARE FLOPS
# The tree is built without the spare flops. Each is hung afterwards on the leaf whose buffer stands
# nearest, and arrives with that leaf's registers.
set spare_flop_pins [spare_flop_clock_pins]
foreach iterm $spare_flop_pins {
    $iterm disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# The leaves that a memory may join are driven by a tree buffer that the clock pin reaches through
# buffers alone, so no clock gate lies between.
proc ungated_leaf {net root} {
    while {$net ne $root} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} {
            return 0
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                break
            }
        }
    }
    return 1
}

set block_db [ord::get_db_block]
set leaves {}
foreach inst [$block_db getInsts] {
    if {![string match {SDFH*} [[$inst getMaster] getName]]} continue
    if {[$inst findITerm CLK] in $spare_flop_pins} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net in $leaves} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [ungated_leaf $net [lindex $memory_clock_pins 1]]} {
        lappend leaves $net
    }
}
if {[llength $leaves] == 0} {
    error "clock: no leaf of the register tree for the memory clock pins"
}

# The leaf net whose driver stands nearest to a point, and that distance in database units.
proc nearest_leaf {x y} {
    set best ""
    foreach net $::leaves {
        lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    list $best $best_distance
}

# Each memory clock pin gets a buffer of its own beside it. A memory clock pin loads 25 fF, as much as a
# whole leaf of flops, so it can't share a leaf buffer, or even a buffer with its twin, without arriving
# late. The buffer hangs on the tree some levels above the nearest leaf, so that the memory is clocked a
# little before the flops: its inputs then keep more hold margin and its read paths more time.
set memory_buffer [[ord::get_db] findMaster $memory_clock_buffer]
foreach {iterm root} $memory_clock_pins {
    lassign [$iterm getAvgXY] found x y
    lassign [nearest_leaf $x $y] leaf best_distance
    set best [[$leaf getFirstOutput] getInst]
    set feed [[$best findITerm A] getNet]
    for {set level 1} {$level < $memory_feed_levels} {incr level} {
        set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
    }
    set name [regsub -all {[^A-Za-z0-9]+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
    set buffer [odb::dbInst_create $block_db $memory_buffer clkbuf_memory_$name]
    set net [odb::dbNet_create $block_db clknet_memory_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x + [ord::microns_to_dbu $memory_buffer_offset]}] $y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on the feed of %s, %.1f um away" [$buffer getName] [$best getName] \
        [ord::dbu_to_microns $best_distance]]
}
foreach iterm $spare_flop_pins {
    lassign [nearest_leaf {*}[[$iterm getInst] getLocation]] best best_distance
    $iterm connect $best
    puts [format "clock: %s on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] \
        [ord::dbu_to_microns $best_distance]]
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
