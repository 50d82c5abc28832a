// Two-entry valid/ready buffer whose ready comes straight from a register.
module rps_two_entry_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_pointer;
  logic       read_pointer;
  logic       push;
  logic       pop;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign count_next = count + 2'(push) - 2'(pop);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end
    else begin
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      in_ready <= count_next != 2'd2;
    end
  end

  // ENTRIES
  logic [1:0][WIDTH-1:0] entry;

  for (genvar index = 0; index < 2; index++) begin : buffer_entry
    logic             entry_clock;
    logic [WIDTH-1:0] data;

    rps_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 1'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= in_data;
    end

    assign entry[index] = data;
  end

  assign out_valid = count != 2'd0;
  assign out_data = entry[read_pointer];

  // CHECKS
  count_in_range : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) count != 2'd3);

endmodule
