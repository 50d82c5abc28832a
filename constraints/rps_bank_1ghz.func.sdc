# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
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

# MODE
# Scan shift is timed in its own mode, so the functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports clk] $inputs]
set_load 4 $outputs

# PORT BUDGETS
# Each crossing is registered on both sides of the partition edge. Each group's setup share outside (-max)
# splits equally between the two sides the slack that flat timing left at the worst of the eight partitions,
# with release 1.2's layouts timed at this period (run SV1). Hold does not depend on the period, so the hold
# budgets are the 937.5 MHz grade's. Each line ends with the run that set it (integration notes, section
# Partition budgets).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request and response
set_input_delay {*}$outside -max 595 [get_ports {req_valid req_data[*]}]          ;# SV1
set_input_delay {*}$outside -max 545 [get_ports {rsp_release[*]}]                 ;# SV1
set_output_delay {*}$outside -max 575 [get_ports {rsp_valid rsp_data[*]}]         ;# SV1
set_output_delay {*}$outside -max 580 [get_ports slot_req]                        ;# SV1

# Load index and reset
set_input_delay {*}$outside -max 690 [get_ports {load_index[*]}]                  ;# SV1
set_input_delay {*}$outside -max 535 [get_ports rst_n]                            ;# SV1
set_output_delay {*}$outside -max 645 [get_ports init_done]                       ;# SV1

# Marker insert
# marker_ready drives the enable of the marker output register inside the partition.
set_input_delay {*}$outside -max 575 [get_ports marker_ready]                     ;# SV1
set_output_delay {*}$outside -max 745 [get_ports {marker_valid marker_data[*]}]   ;# SV1

# Marker acknowledgment
set_input_delay {*}$outside -max 650 [get_ports {ack_valid ack_data[*]}]          ;# SV1
set_output_delay {*}$outside -max 745 [get_ports ack_ready]                       ;# SV1

# Mode change
# mode_ready drives the enable of the mode output register inside the partition.
set_input_delay {*}$outside -max 580 [get_ports mode_ready]                       ;# SV1
set_output_delay {*}$outside -max 680 [get_ports {mode_valid mode_data[*]}]       ;# SV1

# Scan
# The top declares the setup paths into the scan inputs false in this mode, and the partition still times
# them against the 937.5 MHz grade's budget times 0.9375, so no endpoint is left open.
set_input_delay {*}$outside -max 555 [get_ports {scan_in[*]}]                     ;# 590 x 0.9375
set_output_delay {*}$outside -max 825 [get_ports {scan_out[*]}]                   ;# G1A

# Hold budgets
source [file join [file dirname [info script]] rps_bank.hold.sdc]
