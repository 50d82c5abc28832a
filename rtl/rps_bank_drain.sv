// Marker and mode change output, each held until the answers given before it have left their ports.
module rps_bank_drain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ANSWERS
  input  logic        answer_valid,
  input  logic [1:0]  answer_port,
  input  logic [3:0]  release_pulse,

  // MARKER INSERT
  input  logic        marker_offer,
  input  logic [27:0] marker_message,
  input  logic [4:0]  marker_entry,
  output logic        marker_take,
  output logic        marker_sent,
  output logic [4:0]  marker_sent_entry,
  output logic        marker_valid,
  input  logic        marker_ready,
  output logic [27:0] marker_data,

  // MODE CHANGE
  input  logic        mode_offer,
  input  logic [21:0] mode_message,
  output logic        mode_take,
  output logic        mode_valid,
  input  logic        mode_ready,
  output logic [21:0] mode_data
);

  // ANSWERS AT THE PORTS
  // Answers of this bank that have left the output register and not yet their lookup port.
  logic [5:0] port_pending [4];
  logic [5:0] port_snapshot [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        port_pending[port] <= '0;
      end
    end
    else begin
      for (int port = 0; port < 4; port++) begin
        port_pending[port] <= port_snapshot[port];
      end
    end
  end

  // A message taken now waits for every answer up to the one in the output register.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      port_snapshot[port] = port_pending[port]
                            + ((answer_valid && answer_port == 2'(port)) ? 6'd1 : 6'd0)
                            - (release_pulse[port] ? 6'd1 : 6'd0);
    end
  end

  // MARKER WAIT
  logic        marker_waiting;
  logic [27:0] marker_held;
  logic [4:0]  marker_held_entry;
  logic [5:0]  marker_count [4];
  logic        marker_clear;
  logic        marker_load;
  logic [4:0]  marker_out_entry;

  assign marker_take = marker_offer && !marker_waiting;

  always_comb begin
    marker_clear = marker_waiting;
    for (int port = 0; port < 4; port++) begin
      if (marker_count[port] != '0) begin
        marker_clear = 1'b0;
      end
    end
  end

  // marker_ready drives this enable directly, so a word is offered once for each transfer.
  assign marker_load = !marker_valid || marker_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_waiting <= 1'b0;
      for (int port = 0; port < 4; port++) begin
        marker_count[port] <= '0;
      end
    end
    else begin
      if (marker_take) begin
        marker_waiting <= 1'b1;
      end
      else if (marker_clear && marker_load) begin
        marker_waiting <= 1'b0;
      end
      for (int port = 0; port < 4; port++) begin
        if (marker_take) begin
          marker_count[port] <= port_snapshot[port];
        end
        else if (release_pulse[port] && marker_count[port] != '0) begin
          marker_count[port] <= marker_count[port] - 1'b1;
        end
      end
    end
  end

  logic marker_held_clk;

  rps_clock_gate u_marker_held_gate (
    .clk       (clk),
    .enable    (marker_take),
    .scan_en   (scan_en),
    .gated_clk (marker_held_clk)
  );

  always_ff @(posedge marker_held_clk) begin
    marker_held <= marker_message;
    marker_held_entry <= marker_entry;
  end

  // MARKER OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_valid <= 1'b0;
      marker_data <= '0;
      marker_out_entry <= '0;
      marker_sent <= 1'b0;
      marker_sent_entry <= '0;
    end
    else begin
      if (marker_load) begin
        marker_valid <= marker_clear;
        marker_data <= marker_held;
        marker_out_entry <= marker_held_entry;
      end
      marker_sent <= marker_valid && marker_ready;
      marker_sent_entry <= marker_out_entry;
    end
  end

  // MODE WAIT
  logic        mode_waiting;
  logic [21:0] mode_held;
  logic [5:0]  mode_count [4];
  logic        mode_clear;
  logic        mode_load;

  assign mode_take = mode_offer && !mode_waiting;

  always_comb begin
    mode_clear = mode_waiting;
    for (int port = 0; port < 4; port++) begin
      if (mode_count[port] != '0) begin
        mode_clear = 1'b0;
      end
    end
  end

  // mode_ready drives this enable directly, so a word is offered once for each transfer.
  assign mode_load = !mode_valid || mode_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_waiting <= 1'b0;
      for (int port = 0; port < 4; port++) begin
        mode_count[port] <= '0;
      end
    end
    else begin
      if (mode_take) begin
        mode_waiting <= 1'b1;
      end
      else if (mode_clear && mode_load) begin
        mode_waiting <= 1'b0;
      end
      for (int port = 0; port < 4; port++) begin
        if (mode_take) begin
          mode_count[port] <= port_snapshot[port];
        end
        else if (release_pulse[port] && mode_count[port] != '0) begin
          mode_count[port] <= mode_count[port] - 1'b1;
        end
      end
    end
  end

  logic mode_held_clk;

  rps_clock_gate u_mode_held_gate (
    .clk       (clk),
    .enable    (mode_take),
    .scan_en   (scan_en),
    .gated_clk (mode_held_clk)
  );

  always_ff @(posedge mode_held_clk) begin
    mode_held <= mode_message;
  end

  // MODE OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_valid <= 1'b0;
      mode_data <= '0;
    end
    else if (mode_load) begin
      mode_valid <= mode_clear;
      mode_data <= mode_held;
    end
  end

  // CHECKS
  for (genvar port = 0; port < 4; port++) begin : gen_port_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        release_follows_answer: assert (!(release_pulse[port] && port_pending[port] == '0));
        pending_bounded: assert (!(port_pending[port] == 6'd63 && answer_valid && answer_port == 2'(port)));
      end
    end
  end

endmodule
