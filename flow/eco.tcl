source flow/common.tcl
source flow/checks.tcl
source flow/$block/setup.tcl

open_stage $env(ECO_FROM) 1

# ECO ROUND
estimate_parasitics -placement
source flow/$block/eco.tcl
check_placement -verbose

# REPORTS AND CHECKS
estimate_parasitics -placement
report_timing_summary eco
report_vt_mix $build/reports/eco_vt.rpt
run_checks eco 0
save_stage eco
