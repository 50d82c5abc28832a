# BUFFERED DRIVERS
# The first cell ahead of a net that is not a buffer.
proc logic_driver {net} {
    while 1 {
        set inst [[driver $net] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [pin_net $inst A]
    }
}

# LOAD SHIFT STAGE
# Each bit of the stage registers a NOR of the LOAD_SHIFT register's inverted output and the inverted spine
# reset, which resets it to 0. In bits 0 and 1 a NAND of the same inverted bit and the running reset gives
# the bit or the reset, which resets it to 1, so the stage resets to 3 as the register does. The NAND takes
# the NOR's output net, so the stage keeps the buffers that the base's repairs put ahead of it, and the NOR
# is left without a load.
set reset_name u_reset_pipeline.spine_reset_n\[2\]
set reset_register [register $reset_name]
foreach bit {0 1} {
    set flop [register "u_load_shift_stage.stage\[[expr {3 + $bit}]\]"]
    set gate [logic_driver [pin_net $flop D]]
    if {![string match NOR2* [[$gate getMaster] getName]]} {
        error "metal ECO: load shift bit $bit is driven by [[$gate getMaster] getName], not a NOR of bit and reset"
    }
    set shift_register [register "u_config_decoder.load_shift\[$bit\]"]
    set shift_net ""
    set reset_net ""
    foreach pin {A B} {
        set net [pin_net $gate $pin]
        set source [logic_driver $net]
        if {$source eq $shift_register} {
            set shift_net $net
        } elseif {$source eq $reset_register} {
            set reset_net $net
        }
    }
    if {$shift_net eq "" || $reset_net eq ""} {
        error "metal ECO: the NOR of load shift bit $bit does not read LOAD_SHIFT bit $bit and $reset_name"
    }

    lassign [pin_xy $gate] x y
    set running [spare_gate INVx2 [list A $reset_net] Y eco_load_shift_running_$bit $x $y]
    set next [pin_net $gate Y]
    if {[llength [$next getITerms]] != 2} {
        error "metal ECO: the NOR of load shift bit $bit drives [expr {[llength [$next getITerms]] - 1}] loads, not the stage alone"
    }
    set nand [take_spare NAND2x1 [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] {A B}]
    [$nand findITerm A] connect $shift_net
    [$nand findITerm B] connect $running
    [$gate findITerm Y] disconnect
    [$nand findITerm Y] connect $next
}
