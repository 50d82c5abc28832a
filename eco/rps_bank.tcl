# A net of the partition's reset tree gives the level at which the logic runs: 1 when it follows
# local_rst_n, 0 when it is its inverse, and -1 for any other net. The tree is buffers and inverters from
# the register's inverted output.
proc reset_level {net} {
    set level 0
    while 1 {
        set iterm [driver $net]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {local_rst_n$*} [string map {\\ {}} [$inst getName]]]} {
            return $level
        }
        if {[string match INV* $master]} {
            set level [expr {1 - $level}]
        } elseif {![string match BUF* $master]} {
            return -1
        }
        set net [pin_net $inst A]
    }
}

proc middle {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [pin_xy $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# An AND of two nets: an AND2 spare, or a NAND2 and an inverter where the NAND2 stands nearer.
proc and_gate {first second name x y} {
    set nand [spare_distance NAND2x1 $x $y]
    set and [spare_distance AND2x2 $x $y]
    if {$and ne "" && ($nand eq "" || $and <= $nand)} {
        return [spare_gate AND2x2 [list A $first B $second] Y $name $x $y]
    }
    set inverted [spare_gate NAND2x1 [list A $first B $second] Y ${name}_n $x $y]
    return [spare_gate INVx2 [list A $inverted] Y $name $x $y]
}

# READ OF FIELD 3
# A group read (kind 2) of field 3 (operand bits 17 and 16) in the read stage, which answers with the count.
# Each gate of the decode stands between the registers that it reads, so that their outputs, which already
# drive the read stage's logic, take little more wire.
set kind [lmap bit {0 1 2} {register "u_lookup.read_kind\[$bit\]"}]
set field [lmap bit {16 17} {register "u_lookup.read_operand\[$bit\]"}]
set kind_n [lmap inst $kind {pin_net $inst QN}]
set field_n [lmap inst $field {pin_net $inst QN}]
set counter {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend counter [register "u_migration.dropped_count\[$bit\]"]
}
lassign [middle $counter] counter_x counter_y

lassign [middle [list [lindex $kind 1] [lindex $field 0]]] x y
set kind1_field16 [spare_gate NOR2x1 [list A [lindex $kind_n 1] B [lindex $field_n 0]] Y eco_kind1_field16 $x $y]
lassign [middle [list [lindex $kind 2] [lindex $kind 0]]] x y
set kind2_or_kind0 [spare_gate NAND2x1 [list A [lindex $kind_n 2] B [lindex $kind_n 0]] Y eco_kind2_or_kind0 $x $y]
lassign [middle [list [[driver $kind2_or_kind0] getInst] [lindex $field 1]]] x y
set read_field3 [spare_gate NOR2x1 [list A $kind2_or_kind0 B [lindex $field_n 1]] Y eco_read_field3 $x $y]
set clear [and_gate $kind1_field16 $read_field3 eco_dropped_clear $counter_x $counter_y]
set clear_n [spare_gate NAND2x1 [list A $kind1_field16 B $read_field3] Y eco_dropped_clear_n $counter_x $counter_y]

# COUNT BITS 1 TO 15
# Each next-state bit is held low by the clearing read. Reset already holds it low.
for {set bit 1} {$bit < 16} {incr bit} {
    set flop [lindex $counter $bit]
    set next [pin_net $flop D]
    [$flop findITerm D] disconnect
    lassign [pin_xy $flop] x y
    [$flop findITerm D] connect [and_gate $next $clear_n eco_dropped_next_$bit $x $y]
}

# COUNT BIT 0
# A clearing read leaves 1 when an acknowledgment is dropped in its cycle, and reset still wins. The
# applied acknowledgment and a running level of the reset are taken from the gate of last_clear_valid,
# which registers exactly that AND.
set last_clear [register u_migration.last_clear_valid]
set gate [[driver [pin_net $last_clear D]] getInst]
if {![string match AND2* [[$gate getMaster] getName]]} {
    error "metal ECO: last_clear_valid is driven by [[$gate getMaster] getName], not an AND of reset and applied"
}
set gate_inputs [list [pin_net $gate A] [pin_net $gate B]]
set levels [lmap net $gate_inputs {reset_level $net}]
set running [lsearch $levels 1]
if {$running < 0 || [lindex $levels [expr {1 - $running}]] != -1} {
    error "metal ECO: the gate of last_clear_valid has no single running reset input (levels $levels)"
}
set run [lindex $gate_inputs $running]
set applied [lindex $gate_inputs [expr {1 - $running}]]
set apply_valid_n [pin_net [register u_migration.apply_valid] QN]

set flop [lindex $counter 0]
set next [pin_net $flop D]
lassign [pin_xy $flop] x y
set dropped [spare_gate NOR2x1 [list A $apply_valid_n B $applied] Y eco_dropped $x $y]
set dropped_running [and_gate $dropped $run eco_dropped_running $x $y]
set next_n [spare_gate AOI22x1 [list A1 $next A2 $clear_n B1 $clear B2 $dropped_running] Y eco_dropped_next_0_n $x $y]
[$flop findITerm D] disconnect
[$flop findITerm D] connect [spare_gate INVx2 [list A $next_n] Y eco_dropped_next_0 $x $y]
