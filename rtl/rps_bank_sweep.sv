// Mode-decision sweep: visit schedule over the bank's groups and the decision for each visit.
module rps_bank_sweep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  // REGISTERS
  input  logic [5:0]  fanout_threshold,
  input  logic [19:0] byte_threshold,
  input  logic [19:0] packet_threshold,
  input  logic [7:0]  load_threshold,
  input  logic [3:0]  hysteresis,
  input  logic [4:0]  window_log2,
  input  logic        window_written,
  input  logic [7:0]  load_index,

  // SCHEDULE
  output logic [3:0]  sweep_backlog,
  output logic [8:0]  sweep_group,
  output logic        sweep_clear_only,
  input  logic        sweep_issue,

  // VISIT
  input  logic [63:0] read_word_ahead,
  input  logic [63:0] counters_ahead,
  input  logic        counters_ahead_updated,
  input  logic [63:0] counters_updated,
  input  logic        visit_valid,
  input  logic        visit_clear_only,
  input  logic        visit_has_entry,
  input  logic [63:0] visit_word,
  input  logic        entry_free,
  input  logic        quiet_over,
  output logic        visit_write,
  output logic [63:0] visit_new_word,

  // MIGRATION START
  output logic        start,
  output logic        start_empty,
  output logic [1:0]  start_old_mode,
  output logic [1:0]  start_new_mode,
  output logic [3:0]  start_new_epoch,
  output logic [4:0]  start_sequence,
  output logic [31:0] start_destinations,
  output logic [5:0]  start_count
);

  // SCHEDULE
  // A visit falls due every 2^(WINDOW_LOG2 - 9) cycles. After a window write the interval
  // restarts and the next 512 visits only clear counters.
  logic [10:0] interval;
  logic [10:0] interval_last;
  logic [3:0]  dues;
  logic [9:0]  clearing_left;
  logic        due_now;

  assign interval_last = 11'((12'd1 << (window_log2 - 5'd9)) - 12'd1);
  assign due_now = init_done && interval == interval_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval <= '0;
      dues <= '0;
      sweep_group <= '0;
      clearing_left <= '0;
    end
    else begin
      if (window_written || due_now || !init_done) begin
        interval <= '0;
      end
      else begin
        interval <= interval + 1'b1;
      end
      dues <= dues + (due_now ? 4'd1 : 4'd0) - (sweep_issue ? 4'd1 : 4'd0);
      if (sweep_issue) begin
        sweep_group <= sweep_group + 1'b1;
      end
      if (window_written) begin
        clearing_left <= 10'd512;
      end
      else if (sweep_issue && clearing_left != '0) begin
        clearing_left <= clearing_left - 1'b1;
      end
    end
  end

  assign sweep_backlog = dues;
  assign sweep_clear_only = clearing_left != '0;

  // DECISION
  logic [1:0]  mode;
  logic [3:0]  epoch;
  logic [31:0] destinations;
  logic [5:0]  fanout;
  logic [4:0]  sequence_number;

  assign mode = visit_word[1:0];
  assign epoch = visit_word[7:4];
  assign destinations = visit_word[39:8];
  assign fanout = visit_word[45:40];
  assign sequence_number = visit_word[58:54];

  // DECISION AHEAD OF THE UPDATE STAGE
  // Everything that depends on the state word alone is worked out in the read stage, for each
  // wanted mode in parallel, so that the update stage only adds the counter comparisons before
  // the migration start reaches the table's flags. Hysteresis counts only decisions that the
  // sweep made itself.
  logic [1:0] ahead_mode;
  logic [5:0] ahead_fanout;
  logic [3:0] ahead_count;
  logic [1:0] ahead_forced;
  logic [1:0] ahead_candidate;
  logic       ahead_reached;
  logic [2:0] ahead_change;
  logic [2:0] ahead_write;
  logic [3:0] ahead_next_count [3];
  logic [1:0] ahead_next_candidate [3];
  logic [2:0] forced_select;
  logic       narrow;
  logic [2:0] change_if;
  logic [2:0] write_if;
  logic [3:0] count_if [3];
  logic [1:0] candidate_if [3];

  assign ahead_mode = read_word_ahead[1:0];
  assign ahead_fanout = read_word_ahead[45:40];
  assign ahead_count = read_word_ahead[49:46];
  assign ahead_forced = read_word_ahead[51:50];
  assign ahead_candidate = read_word_ahead[53:52];
  assign ahead_reached = (ahead_count == 4'd15 ? ahead_count : ahead_count + 1'b1) >= hysteresis;

  always_comb begin
    for (int mode_code = 0; mode_code < 3; mode_code++) begin
      ahead_next_count[mode_code] = ahead_count;
      ahead_next_candidate[mode_code] = ahead_candidate;
      if (ahead_forced == 2'd0) begin
        if (2'(mode_code) == ahead_mode) begin
          ahead_next_count[mode_code] = '0;
        end
        else if (2'(mode_code) == ahead_candidate) begin
          ahead_next_count[mode_code] = ahead_count == 4'd15 ? ahead_count : ahead_count + 1'b1;
        end
        else begin
          ahead_next_count[mode_code] = 4'd1;
          ahead_next_candidate[mode_code] = 2'(mode_code);
        end
      end
    end
  end

  always_comb begin
    for (int mode_code = 0; mode_code < 3; mode_code++) begin
      if (2'(mode_code) == ahead_mode) begin
        ahead_change[mode_code] = 1'b0;
        ahead_write[mode_code] = ahead_forced == 2'd0 && ahead_count != 4'd0;
      end
      else if (ahead_forced != 2'd0) begin
        ahead_change[mode_code] = 1'b1;
        ahead_write[mode_code] = 1'b0;
      end
      else if (2'(mode_code) == ahead_candidate) begin
        ahead_change[mode_code] = ahead_reached;
        ahead_write[mode_code] = ahead_count != 4'd15;
      end
      else begin
        ahead_change[mode_code] = hysteresis == 4'd1;
        ahead_write[mode_code] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (ahead_forced)
      2'd1: forced_select <= 3'b001;
      2'd2: forced_select <= 3'b010;
      2'd3: forced_select <= 3'b100;
      default: forced_select <= 3'b000;
    endcase
    narrow <= ahead_fanout <= fanout_threshold;
    change_if <= ahead_change;
    write_if <= ahead_write;
    count_if <= ahead_next_count;
    candidate_if <= ahead_next_candidate;
  end

  // DECISION
  logic       fabric_free;
  logic [2:0] wanted_select;
  logic [1:0] wanted;
  logic [3:0] next_count;
  logic [1:0] next_candidate;

  // The counters are judged a cycle early: those read from the memory or the last write in the
  // read stage, and those of a lookup of the same group one stage ahead as that lookup updates
  // them.
  function automatic logic busy(input logic [63:0] counters, input logic [19:0] bytes_limit,
                                input logic [19:0] packets_limit);
    logic busy_bytes;
    logic busy_packets;
    busy_bytes = counters[63:52] != '0 || counters[51:32] > bytes_limit;
    busy_packets = counters[23:20] != '0 || counters[19:0] > packets_limit;
    return busy_bytes || busy_packets;
  endfunction

  logic busy_stored;
  logic busy_updated;
  logic busy_from_update;
  logic busy_counters;

  always_ff @(posedge clk) begin
    busy_stored <= busy(counters_ahead, byte_threshold, packet_threshold);
    busy_updated <= busy(counters_updated, byte_threshold, packet_threshold);
    busy_from_update <= counters_ahead_updated;
  end

  assign busy_counters = busy_from_update ? busy_updated : busy_stored;

  // The load comparison is taken a cycle early, from registers only.
  always_ff @(posedge clk) begin
    fabric_free <= load_index < load_threshold;
  end

  // One-hot wanted mode: ingress, fabric, egress.
  always_comb begin
    if (forced_select != '0) begin
      wanted_select = forced_select;
    end
    else if (narrow) begin
      wanted_select = 3'b001;
    end
    else if (busy_counters && fabric_free) begin
      wanted_select = 3'b010;
    end
    else begin
      wanted_select = 3'b100;
    end
  end

  assign wanted = {wanted_select[2], wanted_select[1]};
  assign start = visit_valid && !visit_clear_only && !visit_has_entry && entry_free && quiet_over
                 && |(wanted_select & change_if);

  always_comb begin
    next_count = '0;
    next_candidate = '0;
    for (int mode_code = 0; mode_code < 3; mode_code++) begin
      if (wanted_select[mode_code]) begin
        next_count = next_count | count_if[mode_code];
        next_candidate = next_candidate | candidate_if[mode_code];
      end
    end
  end

  always_comb begin
    visit_new_word = visit_word;
    visit_new_word[49:46] = next_count;
    visit_new_word[53:52] = next_candidate;
    if (start) begin
      visit_new_word[3:2] = wanted;
      visit_new_word[49:46] = '0;
      visit_new_word[58:54] = sequence_number + 1'b1;
    end
  end

  assign visit_write = !visit_clear_only && !visit_has_entry && (start || |(wanted_select & write_if));

  // MIGRATION START
  assign start_empty = fanout == '0;
  assign start_old_mode = mode;
  assign start_new_mode = wanted;
  assign start_new_epoch = epoch + 1'b1;
  assign start_sequence = sequence_number + 1'b1;
  assign start_destinations = destinations;
  assign start_count = fanout;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      dues_bounded: assert (!(due_now && dues == 4'd15));
    end
  end

endmodule
