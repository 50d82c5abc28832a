# FLOORPLAN
set site_name asap7sc7p5t
set core_margin 0.54           ;# die edge to core, two rows
set width_step 0.54            ;# core width in steps of ten sites
set partition_master rps_bank
set partition_pattern u_bank*  ;# numbered from the foot, even banks west
set west_orientation R0        ;# pin edge east, facing the spine
set east_orientation MY        ;# mirrored, pin edge west, facing the spine
set spine_width 48.6           ;# between the pin edges of a pair, nine strap pitches
set channel_limit 12.0         ;# plain channel between pairs, at most
set foot_height 40.0           ;# lookup ports, queues, arbiters, reorder buffers, decoder
set north_height 30.0          ;# load monitor and migration buses
set partition_halo 1.08        ;# rows cut around each partition
set partition_pin_layers {M4 M6}   ;# partitions stand on the grid of both

# PINS
# Lookup ports, clock, reset and scan at the foot of the spine, the fabric load and the migration buses
# at its north end. Both groups stay within the spine's width.
set pin_layers {M5 M7}
set clock_pin_layer M7
set south_pins {clk rst_n lk*_req_valid lk*_req_data* lk*_req_ready lk*_rsp_valid lk*_rsp_data* scan_en scan_in* scan_out*}
set north_pins {fabric_load* marker_valid marker_ready marker_data* ack_valid ack_ready ack_data* mode_valid mode_ready mode_data*}

# SPINE STAGES
# Instance name prefixes of the top's registers and clock gates, with B for a bank and P for a pair.
# The lookup side sits between the foot and the pair's lookup pins, the migration side between the north
# end and the pair's migration pins. Each stage stands at its share of that distance from the foot or the
# north end. Lookup stages stand midway for the far pairs and beside the partition for the near ones.
# Migration stages stay near the north end, because the registered ready of each two-entry buffer is
# computed from the merge's grant at the north end in the same cycle.
set lookup_stage_cells {
    spine_bank[B].u_request_stage. spine_bank[B].u_response_stage. spine_bank[B].u_release_stage.
    spine_bank[B].u_status_stage. u_reset_pipeline.bank_reset_n[B]
}
set migration_stage_cells {migration_spine[B]. spine_bank[B].u_north_status_stage.}
set pair_lookup_cells {u_reset_pipeline.pair_region[P] u_reset_pipeline.spine_reset_n[P]}
set pair_migration_cells {spine_pair[P].u_load_index_stage.}
set lookup_stage_share {1.0 1.0 0.5 0.5}     ;# pairs 0 to 3, from the foot
set migration_stage_share {0.3 0.3 0.3 0.3}  ;# pairs 0 to 3, from the north end
set stage_region_height 10.8
set absorb_fanout_limit 32     ;# nets wider than this are not followed into the foot and north end
set pair_region_height 2.16
set foot_cells {
    lookup_port[ u_issue. u_config_decoder. u_foot_delay0. foot_error_delay[ response_port[
    u_reset_sync. u_reset_pipeline.root u_reset_pipeline.foot_ foot_banks_ready
}
set north_cells {
    u_load_monitor. u_marker_merge. u_mode_merge. u_ack_router. u_reset_pipeline.north_ north_banks_ready
    u_load_shift_stage.
}

# POWER
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_pitch 0.54
set strap_pitch 5.4            ;# M5 and M6, over the top's own rows
set spine_strap_pitch 10.8     ;# M7, over the top's own rows
set partition_strap_pitch 2.16 ;# M7, over each partition, one pair of straps either side of its middle
set mesh_pitch 8.4             ;# M8 over the whole die
set bump_strap_pitch 25.2      ;# M9 over the whole die
set bump_strap_width 2.0       ;# the kit's widest M9
set bump_pitch 50.4            ;# feed points on M9, for each rail
set bump_length 16.0           ;# length of strap under one bump pad
set layer_resistance {M8 8.4e-3 M9 8.9e-3}   ;# the extraction rules' values, missing from the platform's

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25      ;# share of each layer's tracks held back in global routing
set route_iterations 64
set route_setup_margin 20      ;# ps, the load filter loop read 15 ps worse after extraction
set route_slew_margin 15       ;# percent below the limits, as extraction reads slews higher than global routes
set fill_cells {DECAPx* FILLER*}
set memory_access_blocked {}   ;# no memories at this level, so no pin access strips
set memory_access_strip_inside 0.0
set memory_access_strip_outside 0.0

# SCAN
set scan_chains 2
set scan_bands 4.32            ;# band height of the serpentine order, 16 rows
set scan_shape loops           ;# each chain up the die and back to the foot
set scan_clock_groups 1     ;# each clock gate's flops in one run of a chain
set scan_excluded {*first_stage*}   ;# synchronizer first stages stay out of the chains

# PLACEMENT
set place_setup_margin 40      ;# ps, kept after placement for the tree and routing
set place_density 0.60

# SPARE CELLS
# One cluster in each square of the spare pitch that holds logic. The mix covers the usual late changes:
# gating or inverting a signal, a small decode, a mux built of AOI and OAI, a parity bit, and a register.
set spare_pitch 30.0           ;# um
set spare_min_cells 20         ;# placed cells that make a square hold logic
set spare_mix {INVx2 2 BUFx2 1 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 AOI21x1 1 OAI21x1 1 XOR2x1 1 SDFHx1 1}
set spare_flavour L            ;# Vt of the spare cells
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_pin L
set spare_reach 40.0           ;# um, Manhattan, from every register to its nearest cluster

# CLOCK TREE
# Every clock cell is SLVT, as in the partition's tree, so that the top's branches and the partitions'
# trees scale alike between the corners.
set clock_port clk
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_tap_buffer BUFx24_ASAP7_75t_SL
set clock_tap_delay_buffer BUFx12f_ASAP7_75t_SL  ;# between a tap and its partitions' pins, where a branch is late
set clock_branch_buffer BUFx8_ASAP7_75t_SL      ;# root of a branch of the top's own sinks
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_gate_master ICGx5_ASAP7_75t_SL
set clock_gate_fanout 32        ;# registers that a gate drives without a tree below it
set clock_delay_step 20.0       ;# ps, first guess of one delay buffer at SS
set clock_delay_fast_share 0.6  ;# first guess of its delay at FF against SS
set clock_trunk_layers M5:M7    ;# double spacing
set clock_repeater_distance 140.0
set clock_foot_offset 2.0       ;# um, first repeater above the clock pin
set clock_branch_offset 1.08    ;# um, branch buffers above and below their tap
set repair_corners {SLOW FAST}
set tree_hold_repair 0
set route_hold_repair 0        ;# estimates read the far clock late, so the ECO repairs hold on extraction
set hold_delay_cells {HB*xp67_ASAP7_75t_R}   ;# hold repair only

# ECO
set eco_setup_margin 20        ;# ps, the sign-off read a far partition's scan input 13 ps worse than the ECO
set eco_hold_margin 10         ;# ps, for the 8 ps that flat timing reads worse at the lookup outputs
set eco_slew_margin 15         ;# percent, as in routing
