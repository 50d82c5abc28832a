// Migration engine: in-flight table, acknowledgment path, record memory and quiet period.
module rps_bank_migration #(
  parameter int ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_done,
  input  logic [19:0] quiet_period,
  output logic        quiet_over,

  // SEARCH
  input  logic [8:0]  search_group,
  output logic        search_hit,
  output logic [4:0]  search_entry,

  // ANSWER
  input  logic [4:0]  answer_entry,
  output logic        answer_valid,
  output logic        answer_done,
  output logic [1:0]  answer_new_mode,
  output logic [3:0]  answer_new_epoch,

  // START
  output logic        entry_free,
  input  logic        start,
  input  logic [8:0]  start_group,
  input  logic        start_empty,
  input  logic [1:0]  start_old_mode,
  input  logic [1:0]  start_new_mode,
  input  logic [3:0]  start_new_epoch,
  input  logic [4:0]  start_sequence,
  input  logic [31:0] start_destinations,
  input  logic [5:0]  start_count,
  output logic [4:0]  start_entry,

  // FLIP
  output logic        flip_valid,
  output logic [8:0]  flip_group,
  output logic [4:0]  flip_entry,
  input  logic        flip_issue,
  input  logic        flip_retire,
  input  logic [4:0]  flip_retire_entry,

  // ACKNOWLEDGMENTS
  input  logic        ack_valid,
  input  logic [18:0] ack_data,
  output logic        ack_pop,
  input  logic        ack_hold,
  output logic [15:0] dropped_count,

  // RECORD MEMORY
  output logic        record_read_enable,
  output logic [4:0]  record_read_address,
  input  logic [45:0] record_read_data,
  output logic        record_write_enable,
  output logic [4:0]  record_write_address,
  output logic [45:0] record_write_data,
  output logic [45:0] record_write_mask,

  // MESSAGES
  output logic        marker_offer,
  output logic [27:0] marker_message,
  output logic [4:0]  marker_entry,
  input  logic        marker_take,
  input  logic        marker_sent,
  input  logic [4:0]  marker_sent_entry,
  output logic        mode_offer,
  output logic [21:0] mode_message,
  input  logic        mode_take
);

  // Entry indices are 5 bits at the ports, the width of the record address.
  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  // Entry phase and progress flags
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_done;
  logic [ENTRIES-1:0] entry_marker_wanted;
  logic [ENTRIES-1:0] entry_marker_sent;
  logic [ENTRIES-1:0] entry_flip_wanted;
  logic [ENTRIES-1:0] entry_flip_retired;
  logic [ENTRIES-1:0] entry_mode_taken;

  // Entry contents, loaded once at the start
  logic [8:0]         entry_group [ENTRIES];
  logic [1:0]         entry_old_mode [ENTRIES];
  logic [1:0]         entry_new_mode [ENTRIES];
  logic [3:0]         entry_new_epoch [ENTRIES];
  logic [4:0]         entry_sequence [ENTRIES];
  logic [5:0]         entry_count [ENTRIES];

  function automatic logic [INDEX_WIDTH-1:0] first_index(input logic [ENTRIES-1:0] bits);
    logic [INDEX_WIDTH-1:0] index;
    index = '0;
    for (int position = ENTRIES - 1; position >= 0; position--) begin
      if (bits[position]) begin
        index = INDEX_WIDTH'(position);
      end
    end
    return index;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] encode(input logic [ENTRIES-1:0] bits);
    logic [INDEX_WIDTH-1:0] index;
    index = '0;
    for (int position = 0; position < ENTRIES; position++) begin
      if (bits[position]) begin
        index = index | INDEX_WIDTH'(position);
      end
    end
    return index;
  endfunction

  // QUIET PERIOD
  logic [19:0] quiet_elapsed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_elapsed <= '0;
      quiet_over <= 1'b0;
    end
    else if (init_done && !quiet_over) begin
      quiet_elapsed <= quiet_elapsed + 1'b1;
      quiet_over <= quiet_elapsed >= quiet_period;
    end
  end

  // SEARCH
  logic [ENTRIES-1:0] search_match;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      search_match[index] = entry_valid[index] && entry_group[index] == search_group;
    end
  end

  assign search_hit = |search_match;
  assign search_entry = 5'(encode(search_match));

  // ACKNOWLEDGMENT MATCH
  // An acknowledgment is searched in the cycle in which it leaves the input buffer. It holds
  // there while a sweep visit is one stage from its update, because a migration start would
  // then take the record write port in the cycle of the acknowledgment's write.
  logic [8:0]         ack_group;
  logic [4:0]         ack_sequence;
  logic [4:0]         ack_destination;
  logic [ENTRIES-1:0] ack_match;
  logic               ack_hit;

  assign ack_group = ack_data[18:10];
  assign ack_sequence = ack_data[9:5];
  assign ack_destination = ack_data[4:0];
  assign ack_pop = ack_valid && !ack_hold;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      ack_match[index] = entry_valid[index] && !entry_done[index]
                         && entry_group[index] == ack_group && entry_sequence[index] == ack_sequence;
    end
  end

  logic [INDEX_WIDTH-1:0] ack_entry;
  logic [INDEX_WIDTH-1:0] start_index;

  assign ack_hit = quiet_over && |ack_match;
  assign ack_entry = encode(ack_match);
  assign record_read_enable = ack_pop && ack_hit;
  assign record_read_address = 5'(ack_entry);

  // ACKNOWLEDGMENT APPLY
  // The record read misses the write made on its own edge, which can only be the clear of the
  // acknowledgment just before, so that clear is applied to the read data here.
  logic        apply_valid;
  logic        apply_hit;
  logic [INDEX_WIDTH-1:0] apply_entry;
  logic [4:0]  apply_destination;
  logic        last_clear_valid;
  logic [INDEX_WIDTH-1:0] last_clear_entry;
  logic [4:0]  last_clear_destination;
  logic [31:0] outstanding;
  logic [31:0] destination_bit;
  logic        applied;
  logic        completes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
      apply_hit <= 1'b0;
    end
    else begin
      apply_valid <= ack_pop;
      apply_hit <= ack_pop && ack_hit;
    end
  end

  always_ff @(posedge clk) begin
    apply_entry <= ack_entry;
    apply_destination <= ack_destination;
  end

  assign destination_bit = 32'd1 << apply_destination;

  always_comb begin
    outstanding = record_read_data[45:14];
    if (last_clear_valid && last_clear_entry == apply_entry) begin
      outstanding[last_clear_destination] = 1'b0;
    end
  end

  assign applied = apply_hit && (outstanding & destination_bit) != '0;
  assign completes = applied && (outstanding & ~destination_bit) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_clear_valid <= 1'b0;
      dropped_count <= '0;
    end
    else begin
      last_clear_valid <= applied;
      if (apply_valid && !applied && dropped_count != 16'hffff) begin
        dropped_count <= dropped_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    last_clear_entry <= apply_entry;
    last_clear_destination <= apply_destination;
  end

  // RECORD WRITE
  // A start writes the whole record. An acknowledgment clears its own bit under the mask.
  always_comb begin
    record_write_enable = start || applied;
    record_write_address = start ? 5'(start_index) : 5'(apply_entry);
    record_write_data = start ? {start_destinations, start_sequence, start_group} : '0;
    record_write_mask = start ? '1 : {destination_bit, 14'd0};
  end

  // ANSWER
  // An acknowledgment that completes the entry in this cycle counts as done for a lookup in
  // the read stage.
  logic [INDEX_WIDTH-1:0] answer_index;

  assign answer_index = answer_entry[INDEX_WIDTH-1:0];
  assign answer_valid = entry_valid[answer_index];
  assign answer_done = entry_done[answer_index] || (completes && apply_entry == answer_index);
  assign answer_new_mode = entry_new_mode[answer_index];
  assign answer_new_epoch = entry_new_epoch[answer_index];

  // START
  assign entry_free = !(&entry_valid);
  assign start_index = first_index(~entry_valid);
  assign start_entry = 5'(start_index);

  for (genvar index = 0; index < ENTRIES; index++) begin : gen_entry
    logic load;
    logic gated_clk;

    assign load = start && start_index == INDEX_WIDTH'(index);

    rps_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [8:0] group;
    logic [1:0] old_mode;
    logic [1:0] new_mode;
    logic [3:0] new_epoch;
    logic [4:0] sequence_number;
    logic [5:0] count;

    always_ff @(posedge gated_clk) begin
      group <= start_group;
      old_mode <= start_old_mode;
      new_mode <= start_new_mode;
      new_epoch <= start_new_epoch;
      sequence_number <= start_sequence;
      count <= start_count;
    end

    assign entry_group[index] = group;
    assign entry_old_mode[index] = old_mode;
    assign entry_new_mode[index] = new_mode;
    assign entry_new_epoch[index] = new_epoch;
    assign entry_sequence[index] = sequence_number;
    assign entry_count[index] = count;
  end

  // FLIP CANDIDATE
  logic [INDEX_WIDTH-1:0] flip_next;

  assign flip_next = first_index(entry_flip_wanted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip_valid <= 1'b0;
    end
    else if (!flip_valid) begin
      flip_valid <= |entry_flip_wanted;
    end
    else if (flip_issue) begin
      flip_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!flip_valid) begin
      flip_entry <= 5'(flip_next);
      flip_group <= entry_group[flip_next];
    end
  end

  // MESSAGES
  logic [ENTRIES-1:0] mode_ready;
  logic [INDEX_WIDTH-1:0] marker_index;
  logic [INDEX_WIDTH-1:0] mode_entry;
  logic [INDEX_WIDTH-1:0] flip_retire_index;
  logic [INDEX_WIDTH-1:0] marker_sent_index;

  assign flip_retire_index = flip_retire_entry[INDEX_WIDTH-1:0];
  assign marker_sent_index = marker_sent_entry[INDEX_WIDTH-1:0];

  assign marker_offer = |entry_marker_wanted;
  assign marker_index = first_index(entry_marker_wanted);
  assign marker_entry = 5'(marker_index);
  assign marker_message = {entry_group[marker_index], entry_sequence[marker_index], entry_old_mode[marker_index],
                           entry_new_mode[marker_index], entry_new_epoch[marker_index], entry_count[marker_index]};

  // A mode change follows its own marker onto the bus, and the entry is done by then.
  assign mode_ready = entry_valid & entry_done & entry_marker_sent & ~entry_mode_taken;
  assign mode_offer = |mode_ready;
  assign mode_entry = first_index(mode_ready);
  assign mode_message = {entry_group[mode_entry], entry_new_mode[mode_entry], entry_new_epoch[mode_entry],
                         entry_old_mode[mode_entry], entry_sequence[mode_entry]};

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_done <= '0;
      entry_marker_wanted <= '0;
      entry_marker_sent <= '0;
      entry_flip_wanted <= '0;
      entry_flip_retired <= '0;
      entry_mode_taken <= '0;
    end
    else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (entry_valid[index] && entry_flip_retired[index] && entry_mode_taken[index]) begin
          entry_valid[index] <= 1'b0;
        end
      end
      if (start) begin
        entry_valid[start_index] <= 1'b1;
        entry_done[start_index] <= start_empty;
        entry_marker_wanted[start_index] <= 1'b1;
        entry_marker_sent[start_index] <= 1'b0;
        entry_flip_wanted[start_index] <= start_empty;
        entry_flip_retired[start_index] <= 1'b0;
        entry_mode_taken[start_index] <= 1'b0;
      end
      if (completes) begin
        entry_done[apply_entry] <= 1'b1;
        entry_flip_wanted[apply_entry] <= 1'b1;
      end
      if (!flip_valid && |entry_flip_wanted) begin
        entry_flip_wanted[flip_next] <= 1'b0;
      end
      if (flip_retire) begin
        entry_flip_retired[flip_retire_index] <= 1'b1;
      end
      if (marker_take) begin
        entry_marker_wanted[marker_index] <= 1'b0;
      end
      if (marker_sent) begin
        entry_marker_sent[marker_sent_index] <= 1'b1;
      end
      if (mode_take) begin
        entry_mode_taken[mode_entry] <= 1'b1;
      end
    end
  end

  // CHECKS
  // The acknowledgment path keeps no reset on its data, so ack_match is judged only while an
  // acknowledgment is at the head.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_entry_per_group: assert ((search_match & (search_match - 1'b1)) == '0);
      one_entry_per_acknowledgment: assert (!ack_valid || (ack_match & (ack_match - 1'b1)) == '0);
      start_has_entry: assert (!(start && !entry_free));
      record_port_free: assert (!(start && applied));
      completion_in_held_phase: assert (!(completes && entry_done[apply_entry]));
      flip_retires_done_entry: assert (!(flip_retire && !entry_done[flip_retire_index]));
    end
  end

endmodule
