set block $env(BLOCK)
set out $env(SYNTH_DIR)
file mkdir $out/reports

set_thread_count $env(THREADS)

# LIBRARIES
# Standard cells at the slow corner in all three Vt flavours, so synthesis mixes them by slack.
# The first file sets the units (ps, fF), so the memories' typical views, in ns and pF, come last.
foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEFS)
read_lef $env(MACRO_LEFS)

# HARDENED PARTITIONS
# A level above a partition reads its slow timing view and its LEF. The partition's RTL is left out of
# SYNTH_RTL, so each instance stays a cell of that view, a black box with timing.
foreach lib $env(PARTITION_SLOW_LIBS) {
    read_liberty $lib
}
foreach lef $env(PARTITION_LEFS) {
    read_lef $lef
}

# CELL CHOICE
# Layout swaps every flop for an SDFH scan flop after the floorplan. Flops without a scan twin
# (DFFHQx4, falling-edge, asynchronous set and clear) and latches stay out so that the swap
# finds a twin for every register. Scan flops come only from the layout.
set_dont_use [concat $env(DONT_USE) {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*
}]

# REGISTERS
# Registers keep their names and the source's polarity, and equal or constant ones stay, so that
# the sign-off's register checks and the equivalence proof can pair them one to one.
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers

# CLOCK GATES
# The RTL places its gates through the clock gate wrapper with the test enable on scan_en.
# Synthesis adds none of its own, because an inferred gate would have no scan enable.
set_clock_gating -off

# DESIGN
read_rtl -top $block {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist $out/synth.v

# REPORTS
report_results > $out/reports/synth_results.rpt
report_cell_usage > $out/reports/synth_cells.rpt
report_design_area > $out/reports/synth_area.rpt
report_checks -path_count 20 > $out/reports/synth_paths.rpt
report_self_check > $out/reports/synth_self_check.rpt
