source flow/common.tcl
source flow/checks.tcl
source flow/$block/setup.tcl

open_stage eco 1 $repair_corners

# ROUTING CHECKS
check_placement -verbose
detailed_route -check_only -output_drc $build/reports/final_drc.rpt
check_antennas -report_file $build/reports/final_antennas.rpt
estimate_parasitics -placement
run_checks final 0

# FINAL DATABASE
# Saved ahead of the extraction, which drops the router's patches from the database.
save_stage final

# EXTRACTION
# Each corner reads the extraction on its own, and the constraints are read again on the extracted clock
# arrivals, as in the ECO. Read once, before the port delays' reference pin was picked on extracted
# arrivals, the report took the lookup inputs' hold 18 ps worse than the sign-off.
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $build/final.spef
}
read_mode func

# REPORTS
report_timing_summary final
report_clock_tree final
report_vt_mix $build/reports/final_vt.rpt
report_wire_length -net * -summary > $build/reports/final_wires.rpt
set channel [open $build/reports/final_electrical.rpt w]
puts $channel "functional mode"
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/final_electrical.rpt

# SHIFT MODE
# The functional constraints hold scan_en, so the slews of its tree are read under the shift constraints.
unset_case_analysis [get_ports scan_en]
read_constraints $env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set channel [open $build/reports/final_electrical.rpt a]
puts $channel "shift mode"
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/final_electrical.rpt
