// Behavioural model of the fakeram_256x64 single-port SRAM macro.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  // WRITE
  // An unknown enable or address corrupts the whole array, as the macro gives no guarantee then.
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
    end
    else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // READ
  // A write cycle leaves rd_out unchanged.
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown(we_in))) begin
      rd_out <= 'x;
    end
    else if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
