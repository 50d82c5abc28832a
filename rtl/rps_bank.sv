// Bank partition of the replication-point selector, holding 512 groups and seven memories.
module rps_bank #(
  parameter int MIGRATION_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic [42:0] req_data,
  output logic        rsp_valid,
  output logic [29:0] rsp_data,
  input  logic [3:0]  rsp_release,
  output logic        slot_req,

  input  logic [7:0]  load_index,

  output logic        marker_valid,
  input  logic        marker_ready,
  output logic [27:0] marker_data,
  input  logic        ack_valid,
  output logic        ack_ready,
  input  logic [18:0] ack_data,
  output logic        mode_valid,
  input  logic        mode_ready,
  output logic [21:0] mode_data,

  output logic        init_done,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Every buffered state write has asked for its own empty slot, so the buffer holds at most
  // the writes of one slot request round trip and the sweep write-backs among them. Eight
  // entries cover a round trip of up to six edges from slot_req to the empty slot in the input
  // register, against five through the top.
  localparam int BUFFER_ENTRIES = 8;
  localparam logic [2:0] OP_REGISTER_WRITE = 3'd1;
  localparam logic [2:0] KIND_SWEEP = 3'd5;

  // The scan chains are stitched in the layout.
  assign scan_out = 2'b00;

  // BOUNDARY REGISTERS
  // The reset is registered like every other input, because it reaches every register of the
  // bank and needs the whole cycle for its buffer tree.
  logic        local_rst_n;
  logic        request_valid;
  logic [42:0] request_data;
  logic [7:0]  load_level;
  logic [3:0]  release_pulse;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      request_valid <= 1'b0;
      release_pulse <= '0;
    end
    else begin
      request_valid <= req_valid;
      release_pulse <= rsp_release;
    end
  end

  always_ff @(posedge clk) begin
    request_data <= req_data;
    load_level <= load_index;
  end

  logic [2:0]  request_operation;
  logic [1:0]  request_port;
  logic [3:0]  request_sequence;
  logic [8:0]  request_group;
  logic [24:0] request_operand;

  assign request_operation = request_data[42:40];
  assign request_port = request_data[39:38];
  assign request_sequence = request_data[37:34];
  assign request_group = request_data[33:25];
  assign request_operand = request_data[24:0];

  logic        ack_head_valid;
  logic [18:0] ack_head_data;
  logic        ack_pop;

  rps_bank_ack_buffer u_ack_buffer (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .ack_ready  (ack_ready),
    .head_valid (ack_head_valid),
    .head_data  (ack_head_data),
    .head_pop   (ack_pop)
  );

  // GLOBAL REGISTERS
  logic [5:0]  fanout_threshold;
  logic [19:0] byte_threshold;
  logic [19:0] packet_threshold;
  logic [7:0]  load_threshold;
  logic [3:0]  hysteresis;
  logic [4:0]  window_log2;
  logic [19:0] quiet_period;
  logic        window_written;

  rps_bank_config u_config (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .write_valid      (request_valid && request_operation == OP_REGISTER_WRITE),
    .write_address    (request_operand[24:20]),
    .write_data       (request_operand[19:0]),
    .fanout_threshold (fanout_threshold),
    .byte_threshold   (byte_threshold),
    .packet_threshold (packet_threshold),
    .load_threshold   (load_threshold),
    .hysteresis       (hysteresis),
    .window_log2      (window_log2),
    .quiet_period     (quiet_period),
    .window_written   (window_written)
  );

  // MEMORIES
  logic [1:0]  state_enable;
  logic        state_write;
  logic [7:0]  state_address;
  logic [63:0] state_write_data;
  logic [63:0] state_read_data [2];
  logic [3:0]  counter_read_enable;
  logic [6:0]  counter_read_address;
  logic [63:0] counter_read_data [4];
  logic [3:0]  counter_write_enable;
  logic [6:0]  counter_write_address;
  logic [63:0] counter_write_data;
  logic        record_read_enable;
  logic [4:0]  record_read_address;
  logic [45:0] record_read_data;
  logic        record_write_enable;
  logic [4:0]  record_write_address;
  logic [45:0] record_write_data;
  logic [45:0] record_write_mask;

  for (genvar macro = 0; macro < 2; macro++) begin : gen_state
    rps_sram_256x64 u_state (
      .clk        (clk),
      .enable     (state_enable[macro]),
      .write      (state_write),
      .address    (state_address),
      .write_data (state_write_data),
      .read_data  (state_read_data[macro])
    );
  end

  for (genvar macro = 0; macro < 4; macro++) begin : gen_counter
    rps_sram_128x64 u_counter (
      .clk           (clk),
      .read_enable   (counter_read_enable[macro]),
      .read_address  (counter_read_address),
      .read_data     (counter_read_data[macro]),
      .write_enable  (counter_write_enable[macro]),
      .write_address (counter_write_address),
      .write_data    (counter_write_data)
    );
  end

  rps_sram_32x46 u_record (
    .clk           (clk),
    .read_enable   (record_read_enable),
    .read_address  (record_read_address),
    .read_data     (record_read_data),
    .write_enable  (record_write_enable),
    .write_address (record_write_address),
    .write_data    (record_write_data),
    .write_mask    (record_write_mask)
  );

  // SLOT DECISION
  logic                        buffer_available;
  logic [8:0]                  buffer_group;
  logic [63:0]                 buffer_word;
  logic [$clog2(BUFFER_ENTRIES):0] buffer_occupancy;
  logic                        buffer_retire;
  logic                        buffer_retire_flip;
  logic [4:0]                  buffer_retire_flip_entry;
  logic                        flip_valid;
  logic [8:0]                  flip_group;
  logic [4:0]                  flip_entry;
  logic                        flip_issue;
  logic [3:0]                  sweep_backlog;
  logic [8:0]                  sweep_group;
  logic                        sweep_clear_only;
  logic                        sweep_issue;
  logic [2:0]                  address_kind;
  logic [8:0]                  address_group;
  logic [2:0]                  read_kind;
  logic [2:0]                  slot_kind;
  logic [8:0]                  slot_group;
  logic                        clear_active;
  logic [7:0]                  clear_row;

  rps_bank_slot #(
    .BUFFER_ENTRIES (BUFFER_ENTRIES)
  ) u_slot (
    .clk                  (clk),
    .rst_n                (local_rst_n),
    .request_valid        (request_valid),
    .request_operation    (request_operation),
    .request_group        (request_group),
    .request_field        (request_operand[17:16]),
    .buffer_available     (buffer_available),
    .buffer_group         (buffer_group),
    .buffer_word          (buffer_word),
    .buffer_occupancy     (buffer_occupancy),
    .buffer_retire        (buffer_retire),
    .flip_valid           (flip_valid),
    .flip_group           (flip_group),
    .flip_issue           (flip_issue),
    .sweep_backlog        (sweep_backlog),
    .sweep_group          (sweep_group),
    .sweep_issue          (sweep_issue),
    .address_kind         (address_kind),
    .address_group        (address_group),
    .read_kind            (read_kind),
    .slot_kind            (slot_kind),
    .slot_group           (slot_group),
    .state_enable         (state_enable),
    .state_write          (state_write),
    .state_address        (state_address),
    .state_write_data     (state_write_data),
    .counter_read_enable  (counter_read_enable),
    .counter_read_address (counter_read_address),
    .clear_active         (clear_active),
    .clear_row            (clear_row),
    .init_done            (init_done),
    .slot_req             (slot_req)
  );

  // STATE BUFFER
  logic [BUFFER_ENTRIES-1:0] buffer_match;
  logic [BUFFER_ENTRIES-1:0] buffer_target;
  logic [BUFFER_ENTRIES-1:0] buffer_select;
  logic                      buffer_hit;
  logic [63:0]               buffer_forward_word;
  logic                      insert_valid;
  logic [8:0]                insert_group;
  logic [63:0]               insert_word;
  logic                      insert_flip;
  logic [4:0]                insert_flip_entry;

  rps_bank_state_buffer #(
    .ENTRIES (BUFFER_ENTRIES)
  ) u_state_buffer (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .scan_en           (scan_en),
    .search_group      (slot_group),
    .search_match      (buffer_match),
    .insert_valid      (insert_valid),
    .insert_group      (insert_group),
    .insert_word       (insert_word),
    .insert_flip       (insert_flip),
    .insert_flip_entry (insert_flip_entry),
    .insert_target     (buffer_target),
    .forward_select    (buffer_select),
    .forward_hit       (buffer_hit),
    .forward_word      (buffer_forward_word),
    .retire            (buffer_retire),
    .retire_available  (buffer_available),
    .retire_group      (buffer_group),
    .retire_word       (buffer_word),
    .retire_flip       (buffer_retire_flip),
    .retire_flip_entry (buffer_retire_flip_entry),
    .occupancy         (buffer_occupancy)
  );

  // LOOKUP PIPELINE
  logic        search_hit;
  logic [4:0]  search_entry;
  logic [4:0]  answer_entry;
  logic        answer_valid;
  logic        answer_done;
  logic [1:0]  answer_new_mode;
  logic [3:0]  answer_new_epoch;
  logic [15:0] dropped_count;
  logic [63:0] read_word_ahead;
  logic        visit_valid;
  logic [8:0]  visit_group;
  logic        visit_clear_only;
  logic        visit_has_entry;
  logic [63:0] visit_word;
  logic [63:0] counters_ahead;
  logic        counters_ahead_updated;
  logic [63:0] counters_updated;
  logic        visit_write;
  logic [63:0] visit_new_word;
  logic        start;
  logic        start_empty;
  logic [4:0]  start_entry;
  logic [1:0]  start_old_mode;
  logic [1:0]  start_new_mode;
  logic [3:0]  start_new_epoch;
  logic [4:0]  start_sequence;
  logic [31:0] start_destinations;
  logic [5:0]  start_count;

  rps_bank_lookup #(
    .BUFFER_ENTRIES (BUFFER_ENTRIES)
  ) u_lookup (
    .clk                   (clk),
    .rst_n                 (local_rst_n),
    .scan_en               (scan_en),
    .slot_kind             (slot_kind),
    .slot_group            (slot_group),
    .request_port          (request_port),
    .request_sequence      (request_sequence),
    .request_operand       (request_operand),
    .sweep_clear_only      (sweep_clear_only),
    .flip_entry            (flip_entry),
    .address_kind          (address_kind),
    .address_group         (address_group),
    .read_kind             (read_kind),
    .search_hit            (search_hit),
    .search_entry          (search_entry),
    .answer_entry          (answer_entry),
    .answer_valid          (answer_valid),
    .answer_done           (answer_done),
    .answer_new_mode       (answer_new_mode),
    .answer_new_epoch      (answer_new_epoch),
    .dropped_count         (dropped_count),
    .buffer_match          (buffer_match),
    .buffer_target         (buffer_target),
    .buffer_select         (buffer_select),
    .buffer_hit            (buffer_hit),
    .buffer_word           (buffer_forward_word),
    .insert_valid          (insert_valid),
    .insert_group          (insert_group),
    .insert_word           (insert_word),
    .insert_flip           (insert_flip),
    .insert_flip_entry     (insert_flip_entry),
    .state_read_data       (state_read_data),
    .counter_read_data     (counter_read_data),
    .counter_write_enable  (counter_write_enable),
    .counter_write_address (counter_write_address),
    .counter_write_data    (counter_write_data),
    .clear_active          (clear_active),
    .clear_row             (clear_row[6:0]),
    .read_word_ahead       (read_word_ahead),
    .counters_ahead        (counters_ahead),
    .counters_ahead_updated (counters_ahead_updated),
    .counters_updated      (counters_updated),
    .visit_valid           (visit_valid),
    .visit_group           (visit_group),
    .visit_clear_only      (visit_clear_only),
    .visit_has_entry       (visit_has_entry),
    .visit_word            (visit_word),
    .visit_write           (visit_write),
    .visit_new_word        (visit_new_word),
    .visit_start           (start),
    .visit_start_empty     (start_empty),
    .visit_start_entry     (start_entry),
    .rsp_valid             (rsp_valid),
    .rsp_data              (rsp_data)
  );

  // SWEEP
  logic entry_free;
  logic quiet_over;

  rps_bank_sweep u_sweep (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .init_done          (init_done),
    .fanout_threshold   (fanout_threshold),
    .byte_threshold     (byte_threshold),
    .packet_threshold   (packet_threshold),
    .load_threshold     (load_threshold),
    .hysteresis         (hysteresis),
    .window_log2        (window_log2),
    .window_written     (window_written),
    .load_index         (load_level),
    .sweep_backlog      (sweep_backlog),
    .sweep_group        (sweep_group),
    .sweep_clear_only   (sweep_clear_only),
    .sweep_issue        (sweep_issue),
    .read_word_ahead    (read_word_ahead),
    .counters_ahead     (counters_ahead),
    .counters_ahead_updated (counters_ahead_updated),
    .counters_updated   (counters_updated),
    .visit_valid        (visit_valid),
    .visit_clear_only   (visit_clear_only),
    .visit_has_entry    (visit_has_entry),
    .visit_word         (visit_word),
    .entry_free         (entry_free),
    .quiet_over         (quiet_over),
    .visit_write        (visit_write),
    .visit_new_word     (visit_new_word),
    .start              (start),
    .start_empty        (start_empty),
    .start_old_mode     (start_old_mode),
    .start_new_mode     (start_new_mode),
    .start_new_epoch    (start_new_epoch),
    .start_sequence     (start_sequence),
    .start_destinations (start_destinations),
    .start_count        (start_count)
  );

  // MIGRATION ENGINE
  logic        marker_offer;
  logic [27:0] marker_message;
  logic [4:0]  marker_entry;
  logic        marker_take;
  logic        marker_sent;
  logic [4:0]  marker_sent_entry;
  logic        mode_offer;
  logic [21:0] mode_message;
  logic        mode_take;

  rps_bank_migration #(
    .ENTRIES (MIGRATION_ENTRIES)
  ) u_migration (
    .clk                  (clk),
    .rst_n                (local_rst_n),
    .scan_en              (scan_en),
    .init_done            (init_done),
    .quiet_period         (quiet_period),
    .quiet_over           (quiet_over),
    .search_group         (slot_group),
    .search_hit           (search_hit),
    .search_entry         (search_entry),
    .answer_entry         (answer_entry),
    .answer_valid         (answer_valid),
    .answer_done          (answer_done),
    .answer_new_mode      (answer_new_mode),
    .answer_new_epoch     (answer_new_epoch),
    .entry_free           (entry_free),
    .start                (start),
    .start_group          (visit_group),
    .start_empty          (start_empty),
    .start_old_mode       (start_old_mode),
    .start_new_mode       (start_new_mode),
    .start_new_epoch      (start_new_epoch),
    .start_sequence       (start_sequence),
    .start_destinations   (start_destinations),
    .start_count          (start_count),
    .start_entry          (start_entry),
    .flip_valid           (flip_valid),
    .flip_group           (flip_group),
    .flip_entry           (flip_entry),
    .flip_issue           (flip_issue),
    .flip_retire          (buffer_retire && buffer_retire_flip),
    .flip_retire_entry    (buffer_retire_flip_entry),
    .ack_valid            (ack_head_valid),
    .ack_data             (ack_head_data),
    .ack_pop              (ack_pop),
    .ack_hold             (address_kind == KIND_SWEEP),
    .dropped_count        (dropped_count),
    .record_read_enable   (record_read_enable),
    .record_read_address  (record_read_address),
    .record_read_data     (record_read_data),
    .record_write_enable  (record_write_enable),
    .record_write_address (record_write_address),
    .record_write_data    (record_write_data),
    .record_write_mask    (record_write_mask),
    .marker_offer         (marker_offer),
    .marker_message       (marker_message),
    .marker_entry         (marker_entry),
    .marker_take          (marker_take),
    .marker_sent          (marker_sent),
    .marker_sent_entry    (marker_sent_entry),
    .mode_offer           (mode_offer),
    .mode_message         (mode_message),
    .mode_take            (mode_take)
  );

  // MESSAGE DRAIN
  rps_bank_drain u_drain (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .scan_en           (scan_en),
    .answer_valid      (rsp_valid),
    .answer_port       (rsp_data[29:28]),
    .release_pulse     (release_pulse),
    .marker_offer      (marker_offer),
    .marker_message    (marker_message),
    .marker_entry      (marker_entry),
    .marker_take       (marker_take),
    .marker_sent       (marker_sent),
    .marker_sent_entry (marker_sent_entry),
    .marker_valid      (marker_valid),
    .marker_ready      (marker_ready),
    .marker_data       (marker_data),
    .mode_offer        (mode_offer),
    .mode_message      (mode_message),
    .mode_take         (mode_take),
    .mode_valid        (mode_valid),
    .mode_ready        (mode_ready),
    .mode_data         (mode_data)
  );

endmodule
