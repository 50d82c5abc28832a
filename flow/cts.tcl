source flow/common.tcl
source flow/checks.tcl
source flow/$block/setup.tcl

# Both corners are loaded from here on, so that setup is repaired at the slow corner and hold at the
# fast one in the same session.
open_stage place 0 $repair_corners

# CLOCK TREE
source flow/$block/clock.tcl

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers once the tree stands, so the constraints
# are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints $env(SDC_FUNC)
set_propagated_clock [all_clocks]

# REPAIR
# A level whose placement estimate reads its clock branches later than extraction leaves hold to a later
# stage.
estimate_parasitics -placement
repair_timing -setup
if {$tree_hold_repair} {
    repair_timing -hold -hold_margin $hold_margin

    # The functional constraints hold scan_en at 0, so the enable's own paths are repaired for hold under
    # the shift constraints, which time it, before the functional ones are read again.
    unset_case_analysis [get_ports scan_en]
    read_constraints $env(SDC_SHIFT)
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin $hold_margin
    read_constraints $env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}
detailed_placement
check_placement -verbose

# REPORTS AND CHECKS
estimate_parasitics -placement
report_timing_summary cts
report_clock_tree cts
report_vt_mix $build/reports/cts_vt.rpt
run_checks cts 0
save_stage cts
