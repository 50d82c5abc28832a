// Response side of a lookup port, which releases answers in request order.
module rps_reorder_buffer #(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             pin_reset_n,       // one stage ahead of reset_n
  input  logic             scan_en,
  // SPINE
  input  logic [7:0]       answer_valid,
  input  logic [7:0][29:0] answer_data,       // port, sequence, response word
  // FOOT
  input  logic             foot_valid,
  input  logic [3:0]       foot_sequence,
  input  logic [23:0]      foot_answer,
  // PINS
  output logic             response_valid,
  output logic [23:0]      response_data,
  // RELEASES
  output logic             released,
  output logic [7:0]       release_bank
);

  localparam int ENTRIES = 16;

  // CAPTURE
  logic [7:0]  hit;
  logic        capture;
  logic [3:0]  capture_sequence;
  logic [23:0] capture_answer;
  logic [2:0]  capture_bank;

  always_comb begin
    capture_sequence = foot_sequence & {4{foot_valid}};
    capture_answer = foot_answer & {24{foot_valid}};
    capture_bank = 3'd0;
    for (int bank = 0; bank < 8; bank++) begin
      hit[bank] = answer_valid[bank] && answer_data[bank][29:28] == 2'(PORT);
      if (hit[bank]) begin
        capture_sequence = capture_sequence | answer_data[bank][27:24];
        capture_answer = capture_answer | answer_data[bank][23:0];
        capture_bank = capture_bank | 3'(bank);
      end
    end
  end

  assign capture = |hit | foot_valid;

  // ENTRIES
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        entry_load;
  logic [ENTRIES-1:0][27:0]  entry_data;       // from a bank, bank, response word

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_load[entry] = capture && capture_sequence == 4'(entry);
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : buffer_entry
    logic        entry_clock;
    logic [27:0] data;

    rps_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= {|hit, capture_bank, capture_answer};
    end

    assign entry_data[entry] = data;
  end

  // RELEASE
  // The head is kept one-hot, so that the wide answer select needs no decoder in front of it.
  logic [ENTRIES-1:0] head;
  logic [27:0]        head_data;

  assign released = |(entry_valid & head);

  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head_data = head_data | (entry_data[entry] & {28{head[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      head <= ENTRIES'(1);
      release_bank <= '0;
    end
    else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_valid[entry] <= (entry_valid[entry] && !(released && head[entry])) || entry_load[entry];
      end
      if (released) begin
        head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
      end
      release_bank <= (8'b1 << head_data[26:24]) & {8{released & head_data[27]}};
    end
  end

  // The pin registers take their reset one stage ahead, so that no answer leaves while reset is asserted.
  always_ff @(posedge clk) begin
    if (!pin_reset_n) begin
      response_valid <= 1'b0;
    end
    else begin
      response_valid <= released;
    end
  end

  always_ff @(posedge clk) begin
    if (!pin_reset_n) begin
      response_data <= '0;
    end
    else if (released) begin
      response_data <= head_data[23:0];
    end
  end

  // CHECKS
  logic [8:0] sources;

  assign sources = {hit, foot_valid};

  one_answer_per_cycle : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (sources & (sources - 1'b1)) == '0);
  head_is_one_hot : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) head != '0 && (head & (head - 1'b1)) == '0);
  entry_free_at_capture : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(capture && entry_valid[capture_sequence]));

endmodule
