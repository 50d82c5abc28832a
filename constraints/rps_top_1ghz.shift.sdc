# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICALS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports clk] $inputs]
set_load 4 $outputs

# PORT BUDGETS
# scan_en is left free in this mode, so shift and capture cycles are both timed at the shift clock.
# Every port is given half the period on the outside, as the tester drives and samples the pins directly.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan
set_input_delay {*}$outside -max 5000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
set functional_inputs [get_ports {lk*_req_valid lk*_req_data[*] fabric_load[*] marker_ready ack_valid ack_data[*] mode_ready}]
set functional_outputs [get_ports {lk*_req_ready lk*_rsp_valid lk*_rsp_data[*] marker_valid marker_data[*] ack_ready mode_valid mode_data[*]}]
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 5000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Reset
# rst_n is asserted asynchronously and enters only the two-flop reset synchronizer. It keeps a bound of one
# period to the first stage, counted without clock latency, and has no hold check, as nothing aligns it to clk.
# The input delay of 0 only clocks the port, so that the bound has a start.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
