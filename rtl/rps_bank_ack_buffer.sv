// Two-entry input buffer for marker acknowledgments, so that ack_ready leaves a register.
module rps_bank_ack_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ack_valid,
  input  logic [18:0] ack_data,
  output logic        ack_ready,

  output logic        head_valid,
  output logic [18:0] head_data,
  input  logic        head_pop
);

  logic        spare_valid;
  logic [18:0] spare_data;
  logic        push;
  logic        head_free;
  logic        spare_next;

  assign push = ack_valid && ack_ready;
  assign head_free = !head_valid || head_pop;
  assign spare_next = !head_free && (spare_valid || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ack_ready <= 1'b0;
    end
    else begin
      if (head_free) begin
        head_valid <= spare_valid || push;
      end
      spare_valid <= spare_next;
      ack_ready <= !spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= spare_valid ? spare_data : ack_data;
    end
    if (!spare_valid) begin
      spare_data <= ack_data;
    end
  end

endmodule
