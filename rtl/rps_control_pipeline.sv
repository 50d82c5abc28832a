// Register stages for control bits, every stage reset to zero.
module rps_control_pipeline #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] in_bits,
  output logic [WIDTH-1:0] out_bits
);

  logic [DEPTH:0][WIDTH-1:0] stage;

  assign stage[0] = in_bits;

  for (genvar index = 0; index < DEPTH; index++) begin : register_stage
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        stage[index+1] <= '0;
      end
      else begin
        stage[index+1] <= stage[index];
      end
    end
  end

  assign out_bits = stage[DEPTH];

endmodule
