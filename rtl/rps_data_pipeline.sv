// Register stages for a valid bit and its data, the data clock gated by valid.
module rps_data_pipeline #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH:0]            valid;
  logic [DEPTH:0][WIDTH-1:0] data;

  assign valid[0] = in_valid;
  assign data[0] = in_data;

  for (genvar index = 0; index < DEPTH; index++) begin : register_stage
    logic             stage_clock;
    logic [WIDTH-1:0] stage_data;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid[index+1] <= 1'b0;
      end
      else begin
        valid[index+1] <= valid[index];
      end
    end

    rps_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid[index]),
      .scan_en   (scan_en),
      .gated_clk (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_data <= data[index];
    end

    assign data[index+1] = stage_data;
  end

  assign out_valid = valid[DEPTH];
  assign out_data = data[DEPTH];

endmodule
