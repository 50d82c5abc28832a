source flow/common.tcl
source flow/scan.tcl
source flow/checks.tcl
source flow/$block/setup.tcl

read_kit
read_verilog $build/synth.v
link_design $block
read_constraints $env(SDC_FUNC)

source flow/$block/floorplan.tcl
set_wires

# SCAN FLOPS
# The swap comes after the floorplan, which was sized for the scan flops already.
swap_scan_flops $scan_excluded $build/reports/floorplan_scan.rpt

run_checks floorplan 1
report_vt_mix $build/reports/floorplan_vt.rpt
save_stage floorplan
