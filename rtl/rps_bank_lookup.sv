// Lookup pipeline of the bank: state and counter reads, forwarding, counter update and the answer.
module rps_bank_lookup #(
  parameter int BUFFER_ENTRIES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // SLOT
  input  logic [2:0]                slot_kind,
  input  logic [8:0]                slot_group,
  input  logic [1:0]                request_port,
  input  logic [3:0]                request_sequence,
  input  logic [24:0]               request_operand,
  input  logic                      sweep_clear_only,
  input  logic [4:0]                flip_entry,
  output logic [2:0]                address_kind,
  output logic [8:0]                address_group,
  output logic [2:0]                read_kind,

  // IN-FLIGHT TABLE
  input  logic                      search_hit,
  input  logic [4:0]                search_entry,
  output logic [4:0]                answer_entry,
  input  logic                      answer_valid,
  input  logic                      answer_done,
  input  logic [1:0]                answer_new_mode,
  input  logic [3:0]                answer_new_epoch,
  input  logic [15:0]               dropped_count,

  // STATE BUFFER
  input  logic [BUFFER_ENTRIES-1:0] buffer_match,
  input  logic [BUFFER_ENTRIES-1:0] buffer_target,
  output logic [BUFFER_ENTRIES-1:0] buffer_select,
  input  logic                      buffer_hit,
  input  logic [63:0]               buffer_word,
  output logic                      insert_valid,
  output logic [8:0]                insert_group,
  output logic [63:0]               insert_word,
  output logic                      insert_flip,
  output logic [4:0]                insert_flip_entry,

  // MEMORIES
  input  logic [63:0]               state_read_data [2],
  input  logic [63:0]               counter_read_data [4],
  output logic [3:0]                counter_write_enable,
  output logic [6:0]                counter_write_address,
  output logic [63:0]               counter_write_data,
  input  logic                      clear_active,
  input  logic [6:0]                clear_row,

  // SWEEP VISIT
  output logic [63:0]               read_word_ahead,
  output logic [63:0]               counters_ahead,
  output logic                      counters_ahead_updated,
  output logic [63:0]               counters_updated,
  output logic                      visit_valid,
  output logic [8:0]                visit_group,
  output logic                      visit_clear_only,
  output logic                      visit_has_entry,
  output logic [63:0]               visit_word,
  input  logic                      visit_write,
  input  logic [63:0]               visit_new_word,
  input  logic                      visit_start,
  input  logic                      visit_start_empty,
  input  logic [4:0]                visit_start_entry,

  // RESPONSE
  output logic                      rsp_valid,
  output logic [29:0]               rsp_data
);

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_LOOKUP = 3'd1;
  localparam logic [2:0] KIND_GROUP_READ = 3'd2;
  localparam logic [2:0] KIND_GROUP_WRITE = 3'd3;
  localparam logic [2:0] KIND_ERROR = 3'd4;
  localparam logic [2:0] KIND_SWEEP = 3'd5;
  localparam logic [2:0] KIND_FLIP = 3'd6;

  localparam logic [1:0] MODE_HOLD = 2'd3;

  function automatic logic counts(input logic [2:0] kind);
    return kind == KIND_LOOKUP || kind == KIND_SWEEP;
  endfunction

  function automatic logic writes_state(input logic [2:0] kind);
    return kind == KIND_GROUP_WRITE || kind == KIND_SWEEP || kind == KIND_FLIP;
  endfunction

  function automatic logic [5:0] population(input logic [31:0] bits);
    logic [5:0] total;
    total = '0;
    for (int index = 0; index < 32; index++) begin
      total = total + 6'(bits[index]);
    end
    return total;
  endfunction

  // Registers of the address stage
  logic [1:0]                address_port;
  logic [3:0]                address_sequence;
  logic [24:0]               address_operand;
  logic                      address_clear_only;
  logic                      address_hit;
  logic [4:0]                address_hit_entry;
  logic                      address_started_ahead;
  logic                      address_count_from_update;
  logic                      address_count_from_written;
  logic                      address_follows;
  logic [BUFFER_ENTRIES-1:0] address_buffer_select;

  // Registers of the read stage
  logic [8:0]                read_group;
  logic [1:0]                read_port;
  logic [3:0]                read_sequence;
  logic [24:0]               read_operand;
  logic                      read_clear_only;
  logic [63:0]               read_word;
  logic [63:0]               read_counters;
  logic [1:0]                read_answer_mode;
  logic [3:0]                read_answer_epoch;
  logic                      read_inflight;
  logic [4:0]                read_entry;
  logic                      read_follows;

  // Update stage results of the cycle before
  logic                      last_insert;
  logic [63:0]               last_word;
  logic                      last_started;
  logic                      last_started_empty;
  logic [4:0]                last_started_entry;
  logic [63:0]               counter_written;

  logic [63:0]               counter_update;

  // ADDRESS STAGE
  // Matches against the two operations ahead are taken here, so that the read stage only
  // selects. The operation one ahead is in the read stage now and the one two ahead is
  // in the update stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_kind <= KIND_NONE;
    end
    else begin
      address_kind <= slot_kind;
    end
  end

  always_ff @(posedge clk) begin
    address_group <= slot_group;
    address_port <= request_port;
    address_sequence <= request_sequence;
    address_operand <= request_operand;
    address_clear_only <= sweep_clear_only;
    address_hit <= slot_kind == KIND_FLIP || search_hit;
    address_hit_entry <= slot_kind == KIND_FLIP ? flip_entry : search_entry;
    address_started_ahead <= read_kind == KIND_SWEEP && read_group == slot_group;
    address_count_from_update <= counts(address_kind) && address_group == slot_group;
    address_count_from_written <= counts(read_kind) && read_group == slot_group;
    address_follows <= writes_state(address_kind) && address_group == slot_group;
    if (writes_state(read_kind) && read_group == slot_group) begin
      address_buffer_select <= buffer_target;
    end
    else begin
      address_buffer_select <= buffer_match;
    end
  end

  assign buffer_select = address_buffer_select;

  // READ STAGE
  // A migration started by the operation two ahead took its entry at the edge that ended the
  // address stage, after the table was searched, so the read stage adds it.
  logic [63:0] state_word;
  logic [63:0] counter_word;
  logic        entry_hit;

  assign answer_entry = address_started_ahead && last_started ? last_started_entry : address_hit_entry;
  assign entry_hit = (address_hit || (address_started_ahead && last_started)) && answer_valid;
  assign state_word = buffer_hit ? buffer_word : state_read_data[address_group[8]];
  assign read_word_ahead = state_word;

  logic [63:0] counter_stored;

  assign counter_stored = address_count_from_written ? counter_written : counter_read_data[address_group[8:7]];
  assign counter_word = address_count_from_update ? counter_update : counter_stored;
  assign counters_ahead = counter_stored;
  assign counters_ahead_updated = address_count_from_update;
  assign counters_updated = counter_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_kind <= KIND_NONE;
    end
    else begin
      read_kind <= address_kind;
    end
  end

  always_ff @(posedge clk) begin
    read_group <= address_group;
    read_port <= address_port;
    read_sequence <= address_sequence;
    read_operand <= address_operand;
    read_clear_only <= address_clear_only;
    read_word <= state_word;
    read_counters <= counter_word;
    read_inflight <= entry_hit;
    read_entry <= answer_entry;
    read_follows <= address_follows;
    if (entry_hit && answer_done) begin
      read_answer_mode <= answer_new_mode;
      read_answer_epoch <= answer_new_epoch;
    end
    else if (entry_hit) begin
      read_answer_mode <= MODE_HOLD;
      read_answer_epoch <= state_word[7:4];
    end
    else begin
      read_answer_mode <= state_word[1:0];
      read_answer_epoch <= state_word[7:4];
    end
  end

  // UPDATE STAGE
  // The operation one ahead inserted its word at the edge that ended the read stage, so its
  // word replaces the one read. A migration that it started is seen here as well.
  logic        follow;
  logic [63:0] base_word;
  logic [1:0]  answer_mode;
  logic [3:0]  answer_epoch;
  logic        inflight;

  assign follow = read_follows && last_insert;
  assign base_word = follow ? last_word : read_word;

  always_comb begin
    answer_mode = read_answer_mode;
    answer_epoch = read_answer_epoch;
    inflight = read_inflight;
    if (follow && last_started) begin
      inflight = 1'b1;
      if (last_started_empty) begin
        answer_mode = last_word[3:2];
        answer_epoch = last_word[7:4] + 1'b1;
      end
      else begin
        answer_mode = MODE_HOLD;
        answer_epoch = last_word[7:4];
      end
    end
  end

  // Counters
  logic [23:0] packets;
  logic [39:0] bytes;
  logic [24:0] packets_sum;
  logic [40:0] bytes_sum;

  assign packets = read_counters[23:0];
  assign bytes = read_counters[63:24];
  assign packets_sum = {1'b0, packets} + 25'd1;
  assign bytes_sum = {1'b0, bytes} + {16'd0, read_operand};

  always_comb begin
    counter_update = '0;
    if (read_kind == KIND_LOOKUP) begin
      counter_update[23:0] = packets_sum[24] ? '1 : packets_sum[23:0];
      counter_update[63:24] = bytes_sum[40] ? '1 : bytes_sum[39:0];
    end
  end

  always_comb begin
    counter_write_address = read_group[6:0];
    counter_write_data = counter_update;
    for (int macro = 0; macro < 4; macro++) begin
      counter_write_enable[macro] = counts(read_kind) && read_group[8:7] == macro[1:0];
    end
    if (clear_active) begin
      counter_write_enable = 4'b1111;
      counter_write_address = clear_row;
      counter_write_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    counter_written <= counter_update;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      visit_without_follow: assert (!(read_kind == KIND_SWEEP && follow));
    end
  end

  // Group write
  logic [1:0]  write_field;
  logic [15:0] write_value;
  logic [31:0] written_destinations;
  logic [63:0] group_write_word;

  assign write_field = read_operand[17:16];
  assign write_value = read_operand[15:0];

  always_comb begin
    written_destinations = base_word[39:8];
    if (write_field == 2'd0) begin
      written_destinations[15:0] = write_value;
    end
    if (write_field == 2'd1) begin
      written_destinations[31:16] = write_value;
    end
    group_write_word = base_word;
    group_write_word[39:8] = written_destinations;
    group_write_word[45:40] = population(written_destinations);
    if (write_field == 2'd2) begin
      group_write_word[51:50] = write_value[1:0];
    end
  end

  // Flip
  logic [63:0] flip_word;

  always_comb begin
    flip_word = base_word;
    flip_word[1:0] = read_answer_mode;
    flip_word[3:2] = read_answer_mode;
    flip_word[7:4] = read_answer_epoch;
  end

  // Buffer insert
  always_comb begin
    insert_valid = read_kind == KIND_GROUP_WRITE || read_kind == KIND_FLIP
                   || (read_kind == KIND_SWEEP && visit_write);
    insert_group = read_group;
    insert_flip = read_kind == KIND_FLIP;
    insert_flip_entry = read_entry;
    case (read_kind)
      KIND_GROUP_WRITE: insert_word = group_write_word;
      KIND_FLIP: insert_word = flip_word;
      default: insert_word = visit_new_word;
    endcase
  end

  // The slot logic keeps a visit out of the slot right behind a state write of its group, so the
  // visit reads its word from the read stage.
  assign visit_valid = read_kind == KIND_SWEEP;
  assign visit_group = read_group;
  assign visit_clear_only = read_clear_only;
  assign visit_has_entry = read_inflight;
  assign visit_word = read_word;

  logic last_word_gated_clk;

  rps_clock_gate u_last_word_gate (
    .clk       (clk),
    .enable    (insert_valid),
    .scan_en   (scan_en),
    .gated_clk (last_word_gated_clk)
  );

  always_ff @(posedge last_word_gated_clk) begin
    last_word <= insert_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_insert <= 1'b0;
      last_started <= 1'b0;
      last_started_empty <= 1'b0;
      last_started_entry <= '0;
    end
    else begin
      last_insert <= insert_valid;
      last_started <= visit_valid && visit_start;
      last_started_empty <= visit_start_empty;
      last_started_entry <= visit_start_entry;
    end
  end

  // Response
  logic [15:0] status_word;
  logic [15:0] answer_data;
  logic [63:0] answer_word;

  assign answer_word = read_kind == KIND_GROUP_WRITE ? group_write_word : base_word;
  assign status_word = {inflight, answer_word[58:54], answer_word[53:52], answer_word[49:46],
                        answer_word[3:2], answer_word[51:50]};

  always_comb begin
    answer_data = '0;
    case (read_kind)
      KIND_LOOKUP: begin
        answer_data[5:0] = base_word[45:40];
      end
      KIND_GROUP_READ, KIND_GROUP_WRITE: begin
        case (write_field)
          2'd0: answer_data = answer_word[23:8];
          2'd1: answer_data = answer_word[39:24];
          2'd2: answer_data = status_word;
          default: answer_data = dropped_count;
        endcase
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_data <= '0;
    end
    else begin
      rsp_valid <= read_kind == KIND_LOOKUP || read_kind == KIND_GROUP_READ
                   || read_kind == KIND_GROUP_WRITE || read_kind == KIND_ERROR;
      rsp_data[29:28] <= read_port;
      rsp_data[27:24] <= read_sequence;
      if (read_kind == KIND_ERROR) begin
        rsp_data[23:0] <= {2'd1, 22'd0};
      end
      else begin
        rsp_data[23:0] <= {2'd0, answer_mode, answer_epoch, answer_data};
      end
    end
  end

endmodule
