// Reset distribution that reaches every destination through the same number of registers.
module rps_reset_pipeline (
  input  logic       clk,
  input  logic       reset_n,
  output logic       foot_reset_n,
  output logic       foot_pin_reset_n,     // one stage ahead, for valid and ready at the pins
  output logic       north_reset_n,
  output logic       north_pin_reset_n,
  output logic [3:0] spine_reset_n,    // one per bank pair
  output logic [7:0] bank_reset_n
);

  // ROOT AT THE FOOT
  logic root;

  always_ff @(posedge clk) begin
    root <= reset_n;
  end

  // REGIONS
  logic       foot_region;
  logic       north_region;
  logic [3:0] pair_region;

  always_ff @(posedge clk) begin
    foot_region <= root;
    north_region <= root;
    pair_region <= {4{root}};
  end

  assign foot_pin_reset_n = foot_region;
  assign north_pin_reset_n = north_region;

  // DESTINATIONS
  always_ff @(posedge clk) begin
    foot_reset_n <= foot_region;
    north_reset_n <= north_region;
    for (int pair = 0; pair < 4; pair++) begin
      spine_reset_n[pair] <= pair_region[pair];
      bank_reset_n[2*pair] <= pair_region[pair];
      bank_reset_n[2*pair+1] <= pair_region[pair];
    end
  end

endmodule
