# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, which every corner reuses, so they take 10% instead of 5%.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# PORT ELECTRICALS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports clk] $inputs]
set_load 4 $outputs

# PORT BUDGETS
# scan_en is left free in this mode, so shift and capture cycles are both timed at the shift clock.
# The tester takes half the period outside the top, and the top's route to the partition comes on top of
# that, so the scan ports' outside setup share splits what is left equally (run BT4). The functional ports
# keep half the period. Hold paths are those of the functional mode, and so are the hold budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan
set_input_delay {*}$outside -max 7500 [get_ports {scan_en scan_in[*]}]             ;# BT4
set_output_delay {*}$outside -max 7500 [get_ports {scan_out[*]}]                   ;# BT4

# Functional ports
set_input_delay {*}$outside -max 5000 [get_ports {req_valid req_data[*]}]          ;# half the period
set_input_delay {*}$outside -max 5000 [get_ports {rsp_release[*]}]                 ;# half the period
set_output_delay {*}$outside -max 5000 [get_ports {rsp_valid rsp_data[*]}]         ;# half the period
set_output_delay {*}$outside -max 5000 [get_ports slot_req]                        ;# half the period
set_input_delay {*}$outside -max 5000 [get_ports {load_index[*]}]                  ;# half the period
set_input_delay {*}$outside -max 5000 [get_ports rst_n]                            ;# half the period
set_output_delay {*}$outside -max 5000 [get_ports init_done]                       ;# half the period
set_input_delay {*}$outside -max 5000 [get_ports marker_ready]                     ;# half the period
set_output_delay {*}$outside -max 5000 [get_ports {marker_valid marker_data[*]}]   ;# half the period
set_input_delay {*}$outside -max 5000 [get_ports {ack_valid ack_data[*]}]          ;# half the period
set_output_delay {*}$outside -max 5000 [get_ports ack_ready]                       ;# half the period
set_input_delay {*}$outside -max 5000 [get_ports mode_ready]                       ;# half the period
set_output_delay {*}$outside -max 5000 [get_ports {mode_valid mode_data[*]}]       ;# half the period

# Hold budgets, with scan_en's own in this mode
source [file join [file dirname [info script]] rps_bank.hold.sdc]
set_input_delay {*}$outside -min [hold_budget 15 15] [get_ports scan_en]   ;# BT6
