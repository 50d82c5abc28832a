// Integrated clock gate with its test enable on scan_en.
module rps_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The kit cell is instantiated rather than a latch and an AND gate, so that synthesis, timing and
  // simulation all see the same characterized clock-gating cell.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
