// Bank copies of the global registers that the sweep and the migration engine read.
module rps_bank_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [4:0]  write_address,
  input  logic [19:0] write_data,

  output logic [5:0]  fanout_threshold,
  output logic [19:0] byte_threshold,
  output logic [19:0] packet_threshold,
  output logic [7:0]  load_threshold,
  output logic [3:0]  hysteresis,
  output logic [4:0]  window_log2,
  output logic [19:0] quiet_period,
  output logic        window_written
);

  // RANGE CHECK
  // Data bits above a register's width are ignored, and a value out of range changes nothing.
  // LOAD_SHIFT (address 6) belongs to the load monitor.
  logic fanout_ok;
  logic hysteresis_ok;
  logic window_ok;

  assign fanout_ok = write_data[5:0] <= 6'd32;
  assign hysteresis_ok = write_data[3:0] != 4'd0;
  assign window_ok = write_data[4:0] >= 5'd12 && write_data[4:0] <= 5'd20;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fanout_threshold <= 6'd4;
      byte_threshold <= 20'd4096;
      packet_threshold <= 20'd1024;
      load_threshold <= 8'd192;
      hysteresis <= 4'd3;
      window_log2 <= 5'd16;
      quiet_period <= 20'd16384;
      window_written <= 1'b0;
    end
    else begin
      window_written <= 1'b0;
      if (write_valid) begin
        case (write_address)
          5'd0: begin
            if (fanout_ok) begin
              fanout_threshold <= write_data[5:0];
            end
          end
          5'd1: begin
            byte_threshold <= write_data;
          end
          5'd2: begin
            packet_threshold <= write_data;
          end
          5'd3: begin
            load_threshold <= write_data[7:0];
          end
          5'd4: begin
            if (hysteresis_ok) begin
              hysteresis <= write_data[3:0];
            end
          end
          5'd5: begin
            if (window_ok) begin
              window_log2 <= write_data[4:0];
              window_written <= 1'b1;
            end
          end
          5'd7: begin
            quiet_period <= write_data;
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
