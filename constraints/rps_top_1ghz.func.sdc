# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift is timed in its own mode, so the functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports clk] $inputs]
set_load 4 $outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lookup ports
set lookup_inputs [get_ports {lk*_req_valid lk*_req_data[*]}]
set lookup_outputs [get_ports {lk*_req_ready lk*_rsp_valid lk*_rsp_data[*]}]
set_input_delay {*}$outside -max 399 $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs
set_output_delay {*}$outside -max 399 $lookup_outputs
set_output_delay {*}$outside -min 0 $lookup_outputs

# Fabric load
set_input_delay {*}$outside -max 549 [get_ports {fabric_load[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fabric_load[*]}]

# Marker insert
# marker_ready drives the enable of the marker output register directly.
set_input_delay {*}$outside -max 502 [get_ports marker_ready]
set_input_delay {*}$outside -min 0 [get_ports marker_ready]
set_output_delay {*}$outside -max 502 [get_ports {marker_valid marker_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {marker_valid marker_data[*]}]

# Marker acknowledgment
set_input_delay {*}$outside -max 502 [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ack_valid ack_data[*]}]
set_output_delay {*}$outside -max 502 [get_ports ack_ready]
set_output_delay {*}$outside -min 0 [get_ports ack_ready]

# Mode change
# mode_ready drives the enable of the mode output register directly.
set_input_delay {*}$outside -max 502 [get_ports mode_ready]
set_input_delay {*}$outside -min 0 [get_ports mode_ready]
set_output_delay {*}$outside -max 502 [get_ports {mode_valid mode_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mode_valid mode_data[*]}]

# Scan
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# A partition's scan inputs reach only the SI pins of its chain heads, which take D while scan_en is held
# at 0, so their setup paths are false in this mode (scripts/scan_exception.tcl, run SX1). Hold stays timed.
set_false_path -setup -through [get_pins {u_bank*/scan_in[*]}]

# Reset
# rst_n is asserted asynchronously and enters only the two-flop reset synchronizer. It keeps a bound of one
# period to the first stage, counted without clock latency, and has no hold check, as nothing aligns it to clk.
# The input delay of 0 only clocks the port, so that the bound has a start.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
