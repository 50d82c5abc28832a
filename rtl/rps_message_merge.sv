// Round-robin merge of the eight banks' message streams onto one output port.
module rps_message_merge #(
  parameter int WIDTH = 28
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  pin_reset_n,     // one stage ahead of reset_n
  input  logic                  scan_en,
  // BANKS
  input  logic [7:0]            source_valid,
  output logic [7:0]            source_ready,
  input  logic [7:0][WIDTH-1:0] source_data,
  // PINS
  output logic                  merged_valid,
  output logic [WIDTH+2:0]      merged_data,     // bank, message
  input  logic                  merged_ready
);

  // ARBITER
  logic [2:0]       pointer;
  logic [15:0]      request_twice;
  logic [15:0]      masked_request;
  logic [15:0]      first_request;
  logic [7:0]       grant;
  logic [2:0]       grant_index;
  logic [WIDTH+2:0] granted_data;
  logic             buffer_ready;

  // Requests at or after the pointer come first, then the rest from bank 0.
  assign request_twice = {source_valid, source_valid};
  assign masked_request = request_twice & ({16{1'b1}} << pointer);
  assign first_request = masked_request & ~(masked_request - 1'b1);
  assign grant = first_request[7:0] | first_request[15:8];

  always_comb begin
    grant_index = 3'd0;
    granted_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      if (grant[bank]) begin
        grant_index = grant_index | 3'(bank);
        granted_data = granted_data | {3'(bank), source_data[bank]};
      end
    end
  end

  assign source_ready = grant & {8{buffer_ready}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= 3'd0;
    end
    else if (|source_valid && buffer_ready) begin
      pointer <= grant_index + 3'd1;
    end
  end

  // MERGED BUFFER
  logic             buffer_valid;
  logic [WIDTH+2:0] buffer_data;
  logic             output_load;

  rps_two_entry_buffer #(
    .WIDTH (WIDTH + 3)
  ) u_buffer (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (|source_valid),
    .in_ready  (buffer_ready),
    .in_data   (granted_data),
    .out_valid (buffer_valid),
    .out_ready (output_load),
    .out_data  (buffer_data)
  );

  // OUTPUT REGISTER
  // The pin's ready enables this register directly, so a word is offered until the cycle it is taken. It takes
  // its reset one stage ahead, so that no word is offered while reset is asserted.
  assign output_load = !merged_valid || merged_ready;

  always_ff @(posedge clk) begin
    if (!pin_reset_n) begin
      merged_valid <= 1'b0;
    end
    else if (output_load) begin
      merged_valid <= buffer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!pin_reset_n) begin
      merged_data <= '0;
    end
    else if (output_load && buffer_valid) begin
      merged_data <= buffer_data;
    end
  end

  // CHECKS
  one_grant : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (grant & (grant - 1'b1)) == '0);

endmodule
