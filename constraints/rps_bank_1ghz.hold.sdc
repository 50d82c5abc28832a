# HOLD BUDGETS
# Both modes take these, because the hold paths of the shift mode are those of the functional mode. Each
# budget is given for the fast and the slow corner. At the slow corner the top's registers behind the
# outputs are clocked later against the partition's by the derates of the slower tree, so those outputs
# hold longer there. The sign-off names the corner in SIGNOFF_ROLE; the typical corner and sessions that
# load several corners take the fast one. Each line ends with the run that set it (integration notes,
# section Partition budgets).
proc hold_budget {fast slow} {
    set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "fast"}]
    expr {$role eq "slow" ? $slow : $fast}
}

# Request and response
set_input_delay {*}$outside -min [hold_budget -35 -35] [get_ports {req_valid req_data[*]}]          ;# BT7
set_input_delay {*}$outside -min [hold_budget -30 -30] [get_ports {rsp_release[*]}]                 ;# BT7
set_output_delay {*}$outside -min [hold_budget -25 -85] [get_ports {rsp_valid rsp_data[*]}]         ;# BT6
set_output_delay {*}$outside -min [hold_budget -20 -80] [get_ports slot_req]                        ;# BT6

# Load index and reset
set_input_delay {*}$outside -min [hold_budget 5 5] [get_ports {load_index[*]}]                      ;# BT6
set_input_delay {*}$outside -min [hold_budget -30 -30] [get_ports rst_n]                            ;# BT7
set_output_delay {*}$outside -min [hold_budget -25 -100] [get_ports init_done]                      ;# BT6

# Marker insert
set_input_delay {*}$outside -min [hold_budget -15 -15] [get_ports marker_ready]                     ;# BT6
set_output_delay {*}$outside -min [hold_budget -30 -75] [get_ports {marker_valid marker_data[*]}]   ;# BT6

# Marker acknowledgment
set_input_delay {*}$outside -min [hold_budget -20 -20] [get_ports {ack_valid ack_data[*]}]          ;# BT6
set_output_delay {*}$outside -min [hold_budget 0 -20] [get_ports ack_ready]                         ;# BT6

# Mode change
set_input_delay {*}$outside -min [hold_budget -15 -15] [get_ports mode_ready]                       ;# BT6
set_output_delay {*}$outside -min [hold_budget -30 -75] [get_ports {mode_valid mode_data[*]}]       ;# BT6

# Scan
set_input_delay {*}$outside -min [hold_budget 15 15] [get_ports {scan_in[*]}]                       ;# BT6
set_output_delay {*}$outside -min [hold_budget -15 -40] [get_ports {scan_out[*]}]                   ;# BT6
