// Configuration decoder with the master copy of the global registers.
module rps_config_decoder (
  input  logic            clk,
  input  logic            reset_n,
  // LAUNCH
  input  logic [3:0]       foot_launch,
  input  logic [3:0][41:0] launch_data,         // write in range, op, sequence, local group, operand
  // ANSWERS
  output logic [3:0]       answer_valid,
  output logic [3:0][3:0]  answer_sequence,
  output logic             answer_error,        // port 0 only, other ports always get an error
  output logic [15:0]      answer_value,
  // LOAD MONITOR
  output logic [2:0]       load_shift
);

  // GLOBAL REGISTERS
  // The banks hold every register at full width. Answers carry only bits 15:0, so the foot keeps no more.
  logic [5:0]  fanout_threshold;
  logic [15:0] byte_threshold;
  logic [15:0] packet_threshold;
  logic [7:0]  load_threshold;
  logic [3:0]  hysteresis;
  logic [4:0]  window_log2;
  logic [15:0] quiet_period;

  // PORT 0 OPERATION
  logic        write_in_range;
  logic [2:0]  operation;
  logic [4:0]  address;
  logic [15:0] value;
  logic        register_write;
  logic        register_read;
  logic [15:0] written_value;
  logic [15:0] read_value;

  assign write_in_range = launch_data[0][41];
  assign operation = launch_data[0][40:38];
  assign address = launch_data[0][24:20];
  assign value = launch_data[0][15:0];
  assign register_write = operation == 3'd1 && write_in_range;
  assign register_read = operation == 3'd2 && address <= 5'd7;

  // Bits above a register's width are ignored on a write.
  always_comb begin
    case (address[2:0])
      3'd0: written_value = {10'd0, value[5:0]};
      3'd3: written_value = {8'd0, value[7:0]};
      3'd4: written_value = {12'd0, value[3:0]};
      3'd5: written_value = {11'd0, value[4:0]};
      3'd6: written_value = {13'd0, value[2:0]};
      default: written_value = value[15:0];
    endcase
  end

  always_comb begin
    case (address[2:0])
      3'd0: read_value = {10'd0, fanout_threshold};
      3'd1: read_value = byte_threshold;
      3'd2: read_value = packet_threshold;
      3'd3: read_value = {8'd0, load_threshold};
      3'd4: read_value = {12'd0, hysteresis};
      3'd5: read_value = {11'd0, window_log2};
      3'd6: read_value = {13'd0, load_shift};
      default: read_value = quiet_period;
    endcase
  end

  // REGISTER UPDATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fanout_threshold <= 6'd4;
      byte_threshold <= 16'd4096;
      packet_threshold <= 16'd1024;
      load_threshold <= 8'd192;
      hysteresis <= 4'd3;
      window_log2 <= 5'd16;
      load_shift <= 3'd3;
      quiet_period <= 16'd16384;
    end
    else if (foot_launch[0] && register_write) begin
      case (address[2:0])
        3'd0: fanout_threshold <= written_value[5:0];
        3'd1: byte_threshold <= written_value;
        3'd2: packet_threshold <= written_value;
        3'd3: load_threshold <= written_value[7:0];
        3'd4: hysteresis <= written_value[3:0];
        3'd5: window_log2 <= written_value[4:0];
        3'd6: load_shift <= written_value[2:0];
        default: quiet_period <= written_value;
      endcase
    end
  end

  // ANSWER REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_valid <= '0;
    end
    else begin
      answer_valid <= foot_launch;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      answer_sequence[port] <= launch_data[port][37:34];
    end
    answer_error <= !(register_write || register_read);
    if (register_write) begin
      answer_value <= written_value;
    end
    else if (register_read) begin
      answer_value <= read_value;
    end
    else begin
      answer_value <= 16'd0;
    end
  end

endmodule
