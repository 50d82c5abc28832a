# FLOORPLAN
set site_name asap7sc7p5t
set utilization 0.53           ;# cells, taps and macros over the core
set aspect_ratio 1.5           ;# core height over width
set core_margin 0.54           ;# die edge to core, two rows
set width_step 0.54            ;# core width in steps of ten sites
set macro_channel 5.0          ;# beside each macro pin edge
set macro_gap 0.54             ;# between macros of one column
set macro_halo 0.54            ;# rows cut around each macro
set channel_density 30         ;# percent, in the channels at the pin edges
set macro_orientation MY       ;# pin edge, west in N, turned to face east
set pin_layers {M4 M6}
set pin_side right

# Macro columns, west edge first: master name and how many instances of it, found by query in path order,
# placed from the south up. The counter files, whose reads feed the bypass and the adder, stand nearest the
# logic, the record memory beside the migration engine under the north pins, and the state memories, whose
# reads have the most slack, in the outer column.
set macro_columns {
    {fakeram_256x64 2}
    {fakeregfile_128x64 3}
    {fakeregfile_128x64 1 fakeregfile_32x46 1}
}

# Pin groups along the east edge. The lookup side faces the spine's foot in the south, and the load index
# and the migration buses its north end. clk sits alone at the middle, and each chain's scan pins where the
# chain starts and ends.
set pin_groups {
    south {req_valid req_data* rsp_valid rsp_data* rsp_release* slot_req init_done rst_n scan_en}
    north {load_index* marker_valid marker_ready marker_data* ack_valid ack_ready ack_data* mode_valid mode_ready mode_data*}
}

# POWER
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_pitch 0.54
set strap_pitch 5.4
set memory_strap_pitch 1.08    ;# M5 over the memories, whose M4 supply bars are narrow

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set route_adjustment 0.25      ;# share of each layer's tracks held back in global routing
set route_iterations 64
set route_slew_margin 15       ;# percent below the limits, as extraction reads slews higher than global routes
set memory_access_blocked {M5}
set memory_access_strip_inside 0.1    ;# um over the memory from its pin edge
set memory_access_strip_outside 0.3   ;# um into the channel
set fill_cells {DECAPx* FILLER*}   ;# every Vt, as a gap takes the implant of its neighbours

# SCAN
set scan_chains 2
set scan_bands 4.32            ;# um, width of the columns that order each band
set scan_shape rows            ;# each chain west and back to its pins on the east edge
set scan_clock_groups 0
set scan_excluded {*first_stage*}   ;# synchronizer first stages stay out of the chains

# PLACEMENT
set place_setup_margin 40      ;# ps, kept after placement for the tree and routing
set place_density 0.62

# SPARE CELLS
# One cluster in each square of the spare pitch that holds logic. The mix covers the usual late changes:
# gating or inverting a signal, a small decode, a mux built of AOI and OAI, a parity bit, and a register.
set spare_pitch 15.0           ;# um
set spare_min_cells 20         ;# placed cells that make a square hold logic
set spare_mix {INVx2 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 1 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 XOR2x1 1 XNOR2x1 1 SDFHx1 1}
set spare_flavour L            ;# Vt of the spare cells
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_pin L
set spare_reach 20.0           ;# um, Manhattan, from every register to its nearest cluster

# CLOCK TREE
# SLVT buffers take about a third off the insertion delay at the slow corner, for some 140 cells.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_max_skew 20          ;# ps
set memory_clock_names {clk rclk wclk}
set memory_clock_buffer BUFx12f_ASAP7_75t_SL
set memory_buffer_offset 2.0   ;# um east of the clock pins, in the pin channel
set memory_feed_levels 2       ;# tree levels above the nearest leaf buffer
set repair_corners {SLOW FAST}
set hold_margin 10             ;# ps, for the 4 to 6 ps that flat timing reads worse than the partition alone
set tree_hold_repair 1
set route_hold_repair 1
set hold_delay_cells {}

# ECO
set eco_setup_margin 10        ;# ps
set eco_hold_margin 10         ;# ps, as in the tree and routing stages
set eco_slew_margin 15         ;# percent, as in routing
