source scripts/memory_derate.tcl

# LIMITS
# Insertion delay and skew caps in ps, from the specification's Targets section. Skew names no corner, so
# it is judged in every run. The insertion cap is the slow corner's.
set insertion_limit 600.0
set skew_limit 100.0
set slack_limit 0.0

# Shares of the clock plan (plan, section Clock), in ps: the trunk at SS, and at each corner the spread of
# the partitions' clock pins, that of the top's own registers, and the distance between their middles.
set trunk_share 335.0
set partition_spread_share 70.0
set own_spread_share 50.0
set middle_offset_share 20.0
set limits_file signoff/rps_top$env(GRADE_SUFFIX).limits.toml

set corner $env(CORNER)
set mode $env(MODE)
set out $env(FLAT_OUT)
set sdc [expr {[info exists env(FLAT_SDC)] ? $env(FLAT_SDC) : "constraints/rps_top$env(GRADE_SUFFIX).$mode.sdc"}]
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set results {}
set failures 0

proc judge {name value limit pass} {
  global results failures
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} { incr failures }
  set line [format "%-4s %-6s %-5s %-28s %10s   limit %s" $verdict $::corner $::mode $name $value $limit]
  puts $line
  lappend results $line
}

# The locked clock period of a mode, from the limits file's timing.clock tables.
proc locked_period {path mode} {
  set file [open $path]
  set text [read $file]
  close $file
  foreach table [lrange [split [string map {"\[\[" \x01} $text] \x01] 1 end] {
    if {[string match {timing.clock]]*} $table] && [string match "*\"$mode\"*" [regexp -inline {modes = \[[^\]]*\]} $table]]
        && [regexp {period_ns = ([0-9.]+)} $table -> period]} {
      return [expr {$period * 1000.0}]
    }
  }
  error "no clock period for mode $mode in $path"
}

# DESIGN
set libraries [dict get {SS SLOW_LIBS FF FAST_LIBS} $corner]
foreach library [concat $env($libraries) $env(MACRO_LIBS)] { read_liberty $library }
read_verilog $env(BANK_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design rps_top

# PARASITICS
read_spef $env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $env(BANK_SPEF)
}
# A net without parasitics would be timed on its pin loads alone. Drivers without a load (unused memory
# outputs and carries) and input ports that reach no cell may stay unannotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {$pin ne ""} {
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} { incr unannotated }
  } elseif {$port eq "" || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] > 0} {
    incr unannotated
  }
}
judge "nets without parasitics" $unannotated 0 [expr {$unannotated == 0}]

# CONSTRAINTS
# The port budgets refer to the mean register clock arrival only once the tree is marked as built.
# The top's port delays are set again with their reference arrival as a number, in the sense that the
# sign-off's timer takes it (flow/port_delays.tcl).
set ::clock_tree_built 1
read_sdc $sdc
apply_memory_derate $mode
set_propagated_clock [all_clocks]
source flow/port_delays.tcl
resolve_port_references $out/port_delays_${corner}_$mode.sdc {max min}
set period [get_property [get_clocks clk] period]
set locked [locked_period $limits_file $mode]
judge "clk period, ps" [format %.1f $period] [format %.1f $locked] [expr {abs($period - $locked) < 0.05}]

# SLACK
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
judge "setup WNS, ps" [format %.1f $setup_wns] ">= $slack_limit" [expr {$setup_wns >= $slack_limit}]
judge "setup TNS, ps" [format %.1f $setup_tns] ">= $slack_limit" [expr {$setup_tns >= $slack_limit}]
judge "hold WNS, ps" [format %.1f $hold_wns] ">= $slack_limit" [expr {$hold_wns >= $slack_limit}]
judge "hold TNS, ps" [format %.1f $hold_tns] ">= $slack_limit" [expr {$hold_tns >= $slack_limit}]

# Paths out of and into the memories, under their own derate, are listed apart, since the reads feed the
# counter bypass and the ordering check.
set memory_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
set memory_lines {}
foreach {direction option} {"out of" -from into -to} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths $option $memory_cells -path_delay $delay]
    if {![llength $paths]} { error "no $check path $direction the memories" }
    set line [format "worst %s slack %s the memories: %.1f ps" $check $direction \
      [sta::time_sta_ui [[lindex $paths 0] slack]]]
    puts "     $line"
    lappend memory_lines $line
  }
}

# CLOCK PINS
# Register clock pins of both levels, and the clock pins of the memories, which may not count as registers.
set names [dict create]
foreach pin [all_registers -clock_pins] { dict set names [get_full_name $pin] 1 }
foreach macro $memory_cells {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin is_clock]} { dict set names [get_full_name $pin] 1 }
  }
}
set early {}
set late {}
set unclocked {}
set partition_pins 0
foreach name [dict keys $names] {
  set pin [get_pins $name]
  set first [get_property $pin arrival_min_rise]
  set last [get_property $pin arrival_max_rise]
  if {$first eq "" || $last eq ""} {
    lappend unclocked $name
    continue
  }
  lappend early [list $first $name]
  lappend late [list $last $name]
  if {[string match u_bank* $name]} { incr partition_pins }
}
# Skew is the spread of arrivals under one derate, the late arrivals' or the early ones', whichever is
# wider. The latest late arrival less the earliest early one is reported too; it adds the 5% derates of
# both paths, some 45 ps at this insertion delay.
set early [lsort -real -index 0 $early]
set late [lsort -real -index 0 $late]
set earliest [lindex $early 0]
set latest [lindex $late end]
set insertion [lindex $latest 0]
set late_spread [expr {$insertion - [lindex $late 0 0]}]
set early_spread [expr {[lindex $early end 0] - [lindex $earliest 0]}]
set skew [expr {max($late_spread, $early_spread)}]
set derated_spread [expr {$insertion - [lindex $earliest 0]}]

set clock_lines [list \
  [format "clock pins: %d (%d in partitions), %d without a clock arrival" [dict size $names] $partition_pins [llength $unclocked]] \
  [format "late arrivals:  %7.1f ps at %s to %7.1f ps at %s" {*}[lindex $late 0] {*}$latest] \
  [format "early arrivals: %7.1f ps at %s to %7.1f ps at %s" {*}$earliest {*}[lindex $early end]] \
  [format "latest late arrival less earliest early arrival: %.1f ps" $derated_spread]]
foreach line $clock_lines { puts "     $line" }
# Insertion and skew of each partition and each row, the row being a mirrored pair, and of the top's own
# registers. Skew within a group is its late spread, as above.
set groups [dict create]
foreach item $late {
  set name [lindex $item 1]
  if {[regexp {^u_bank(\d+)/} $name -> bank]} {
    dict lappend groups "u_bank$bank" [lindex $item 0]
    dict lappend groups "row [expr {$bank / 2}]" [lindex $item 0]
  } else {
    dict lappend groups "rps_top" [lindex $item 0]
  }
}
lappend clock_lines [format "%-10s %7s %10s %10s %8s" group pins earliest insertion skew]
foreach group [lsort -dictionary [dict keys $groups]] {
  set values [lsort -real [dict get $groups $group]]
  lappend clock_lines [format "%-10s %7d %10.1f %10.1f %8.1f" $group [llength $values] [lindex $values 0] \
    [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

judge "clock pins timed" [llength $unclocked] "0 without arrival" [expr {[llength $unclocked] == 0 && [dict size $names] > 0}]
if {$corner eq "SS"} {
  judge "insertion delay, ps" [format %.1f $insertion] "<= $insertion_limit" [expr {$insertion <= $insertion_limit}]
}
judge "skew, ps" [format %.1f $skew] "<= $skew_limit" [expr {$skew <= $skew_limit}]

# CLOCK SHARES
set sides [dict create]
set spans [dict create]
foreach item $late {
  dict lappend sides [expr {[string match u_bank* [lindex $item 1]] ? "partitions" : "top"}] [lindex $item 0]
}
foreach side {partitions top} {
  if {![dict exists $sides $side]} {
    judge "$side clock pins" 0 "> 0" 0
    continue
  }
  set values [lsort -real [dict get $sides $side]]
  dict set spans $side [list [lindex $values 0] [lindex $values end]]
}
if {[dict exists $spans partitions] && [dict exists $spans top]} {
  lassign [dict get $spans partitions] low high
  set partition_spread [expr {$high - $low}]
  set partition_middle [expr {($low + $high) / 2.0}]
  lassign [dict get $spans top] low high
  set own_spread [expr {$high - $low}]
  set own_middle [expr {($low + $high) / 2.0}]
  set offset [expr {$own_middle - $partition_middle}]
  judge "partitions' spread, ps" [format %.1f $partition_spread] "<= $partition_spread_share" \
    [expr {$partition_spread <= $partition_spread_share}]
  judge "top's own spread, ps" [format %.1f $own_spread] "<= $own_spread_share" [expr {$own_spread <= $own_spread_share}]
  judge "middles apart, ps" [format %+.1f $offset] "within $middle_offset_share" [expr {abs($offset) <= $middle_offset_share}]
  lappend clock_lines [format "partitions' clock pins %.1f to %.1f ps, middle %.1f; top's own registers %.1f to %.1f ps, middle %.1f" \
    {*}[dict get $spans partitions] $partition_middle {*}[dict get $spans top] $own_middle]
}
if {$corner eq "SS"} {
  set trunk [tcl::mathfunc::max {*}[lmap pin [get_pins u_bank*/clk] {get_property $pin arrival_max_rise}]]
  judge "trunk, ps" [format %.1f $trunk] "<= $trunk_share" [expr {$trunk <= $trunk_share}]
}

# REPORT
set report "$out/${corner}_$mode.rpt"
set file [open $report w]
puts $file "Flat timing of rps_top with eight rps_bank partitions, corner $corner, mode $mode, constraints $sdc\n"
foreach line $results { puts $file $line }
puts $file ""
foreach line $clock_lines { puts $file $line }
puts $file [format "insertion delay %.1f ps, skew %.1f ps" $insertion $skew]
foreach line $memory_lines { puts $file $line }
foreach name [lrange $unclocked 0 19] { puts $file "no clock arrival: $name" }
close $file
sta::redirect_file_append_begin $report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_checks -path_delay max -from $memory_cells -digits 1
sta::redirect_file_end

puts "flat timing $corner $mode: $failures failed, report $report"
exit [expr {$failures ? 1 : 0}]
