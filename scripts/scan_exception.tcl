source scripts/memory_derate.tcl
set corner $env(CORNER)
set out $env(FLAT_OUT)
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set failures 0

proc judge {name pass detail} {
    global failures
    if {!$pass} { incr failures }
    puts [format "%s %s %s: %s" [expr {$pass ? "PASS" : "FAIL"}] $::corner $name $detail]
}

# DESIGN
set libraries [dict get {SS SLOW_LIBS FF FAST_LIBS} $corner]
foreach library [concat $env($libraries) $env(MACRO_LIBS)] { read_liberty $library }
read_verilog $env(BANK_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design rps_top
read_spef $env(TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $env(BANK_SPEF)
}

# CONSTRAINTS
# The top's functional constraints without the exception under proof, which must stand in them once.
set sdc constraints/rps_top$env(GRADE_SUFFIX).func.sdc
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set exception {set_false_path -setup -through [get_pins {u_bank*/scan_in[*]}]}
set found [lsearch -all -exact $lines $exception]
judge "exception in $sdc" [expr {[llength $found] == 1}] "[llength $found] lines read '$exception'"
set stripped $out/scan_exception_$corner.sdc
set channel [open $stripped w]
puts $channel [join [lreplace $lines [lindex $found 0] [lindex $found 0]] \n]
close $channel

set ::clock_tree_built 1
read_sdc $stripped
apply_memory_derate func
set_propagated_clock [all_clocks]
if {[info exists env(SCAN_EXCEPTION_ENABLE)]} {
    # A deliberately wrong run: the scan enable held at 1, where the chains are true paths.
    set_case_analysis 1 [get_ports scan_en]
}

# STRUCTURE
# Every load of a partition's scan input, through buffers alone, is the SI pin of a scan flop whose SE is
# held at 0.
set pins [get_pins [lmap partition $partitions {string cat $partition {/scan_in[*]}}]]
judge "scan inputs" [expr {[llength $pins] == 2 * [llength $partitions]}] "[llength $pins] partition pins"
set heads 0
foreach pin $pins {
    set name [get_full_name $pin]
    set ends [get_fanout -from $pin -endpoints_only]
    if {![llength $ends]} { judge "loads of $name" 0 "none found" }
    foreach end $ends {
        set end_name [get_full_name $end]
        set cell [get_cells -of_objects $end]
        set master [get_property $cell ref_name]
        set enable [get_pins -quiet [get_full_name $cell]/SE]
        if {![string match SDFH* $master] || [get_property $end name] ne "SI"} {
            judge "load of $name" 0 "$end_name of $master is not a scan input"
        } elseif {$enable eq "" || [sta::pin_sim_logic_value $enable] ne "0"} {
            judge "load of $name" 0 "$end_name: SE is not held at 0"
        } else {
            incr heads
        }
    }
    foreach through [get_fanout -from $pin] {
        set cell [get_cells -quiet -of_objects $through]
        if {$cell eq ""} continue
        set master [get_property $cell ref_name]
        if {![regexp {^(BUF|HB|INV|SDFH)} $master]} {
            judge "path of $name" 0 "passes [get_full_name $cell] ($master)"
        }
    }
}
judge "chain heads" [expr {$heads == [llength $pins]}] "$heads scan flops behind [llength $pins] pins"

# TIMING
# With the Liberty checks that carry no condition left out, only those that hold while SE is 1 remain.
set ::sta_cond_default_arcs_enabled 0
foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 100]
    judge "$delay paths through the scan inputs" [expr {[llength $paths] == 0}] "[llength $paths] found"
}

# CONTROL
# The same search with the scan enable at 1 must find the chains, or the search proves nothing.
if {![info exists env(SCAN_EXCEPTION_ENABLE)]} {
    set_case_analysis 1 [get_ports scan_en]
    set paths [find_timing_paths -path_delay max -through $pins -group_path_count 100]
    judge "control, scan_en at 1" [expr {[llength $paths] > 0}] "[llength $paths] paths found"
}
puts "scan exception $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
