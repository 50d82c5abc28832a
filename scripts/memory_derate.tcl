# MEMORY DERATE
# The top's constraints know no memory, so a flat session takes the memories' derate from the partition's
# constraints of the same grade and mode, line for line: the memory list and its early and late derates.
proc apply_memory_derate {mode} {
    set sdc constraints/rps_bank$::env(GRADE_SUFFIX).$mode.sdc
    set channel [open $sdc]
    set lines [split [read $channel] \n]
    close $channel
    set taken {}
    foreach line $lines {
        if {[string match {set memories *} $line] || [string match {set_timing_derate * $memories} $line]} {
            uplevel #0 $line
            lappend taken $line
        }
    }
    if {[llength $taken] != 3} {
        error "memory derate: [llength $taken] lines of $sdc name the memories, where 3 must"
    }
    set instances [get_cells -hierarchical -filter "ref_name =~ fake*"]
    if {[llength $instances] != 56} {
        error "memory derate: [llength $instances] memory instances, where the design has 56"
    }
    puts "memory derate: [llength $instances] memories from $sdc"
    foreach line [lrange $taken 1 end] { puts "  $line" }
}
