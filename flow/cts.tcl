source flow/common.tcl
source flow/checks.tcl
source flow/$block/setup.tcl

open_stage place

# CLOCK TREE
source flow/$block/clock.tcl

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers once the tree stands, so the constraints
# are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints $env(SDC_FUNC)

# REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS AND CHECKS
estimate_parasitics -placement
report_timing_summary cts
report_clock_skew > $build/reports/cts_clock.rpt
report_clock_latency >> $build/reports/cts_clock.rpt
report_vt_mix $build/reports/cts_vt.rpt
run_checks cts 0
save_stage cts
