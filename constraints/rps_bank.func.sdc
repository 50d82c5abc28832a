# CLOCK
create_clock -name clk -period 1066.6 [get_ports clk]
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
# Each crossing is registered on both sides of the partition edge. Each group's outside share, -max for
# setup here and -min for hold in the hold budgets, splits the slack that flat timing left at the worst of
# the eight partitions equally between the two sides. Each line ends with the run that set it (integration
# notes, section Partition budgets).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request and response
set_input_delay {*}$outside -max 675 [get_ports {req_valid req_data[*]}]          ;# BT6
set_input_delay {*}$outside -max 660 [get_ports {rsp_release[*]}]                 ;# BT6
set_output_delay {*}$outside -max 615 [get_ports {rsp_valid rsp_data[*]}]         ;# BT6
set_output_delay {*}$outside -max 625 [get_ports slot_req]                        ;# BT6

# Load index and reset
set_input_delay {*}$outside -max 765 [get_ports {load_index[*]}]                  ;# BT6
set_input_delay {*}$outside -max 635 [get_ports rst_n]                            ;# BT6
set_output_delay {*}$outside -max 620 [get_ports init_done]                       ;# BT6

# Marker insert
# marker_ready drives the enable of the marker output register inside the partition.
set_input_delay {*}$outside -max 625 [get_ports marker_ready]                     ;# BT6
set_output_delay {*}$outside -max 775 [get_ports {marker_valid marker_data[*]}]   ;# BT6

# Marker acknowledgment
set_input_delay {*}$outside -max 690 [get_ports {ack_valid ack_data[*]}]          ;# BT6
set_output_delay {*}$outside -max 845 [get_ports ack_ready]                       ;# SP3

# Mode change
# mode_ready drives the enable of the mode output register inside the partition.
set_input_delay {*}$outside -max 645 [get_ports mode_ready]                       ;# BT6
set_output_delay {*}$outside -max 740 [get_ports {mode_valid mode_data[*]}]       ;# BT6

# Scan
# The top declares the setup paths into the scan inputs false in this mode, and the partition still times
# them against the ordinary budget, so no endpoint is left open.
set_input_delay {*}$outside -max 590 [get_ports {scan_in[*]}]                     ;# BT6
set_output_delay {*}$outside -max 865 [get_ports {scan_out[*]}]                   ;# TR2

# Hold budgets
source [file join [file dirname [info script]] rps_bank.hold.sdc]
