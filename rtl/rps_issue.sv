// Bank arbitration and request crossbar at the spine foot.
module rps_issue (
  input  logic                 clk,
  input  logic                 reset_n,
  // PORTS
  input  logic [3:0][7:0]      bank_wanted,
  input  logic [3:0][7:0][7:0] bank_ahead,
  input  logic [3:0]           broadcast_request,
  output logic [3:0][7:0]      bank_grant,
  output logic                 broadcast_grant,
  // BANKS
  input  logic [7:0]           slot_request,
  // LAUNCH
  input  logic [3:0][7:0]      launch_bank,
  input  logic [3:0][41:0]     launch_data,
  output logic [7:0]           request_valid,
  output logic [7:0][42:0]     request_data
);

  // ROTATING PRIORITY
  logic [3:0] rotation;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotation <= 4'b0001;
    end
    else begin
      rotation <= {rotation[2:0], rotation[3]};
    end
  end

  // BUBBLE DEBTS
  // A broadcast takes the slot of a pending bubble, which then stays counted. While any bank owes seven
  // bubbles the broadcast waits, so a debt can never pass seven.
  logic [7:0][2:0] bubble_debt;
  logic [7:0][2:0] debt_next;
  logic [7:0]      bubble_pending;
  logic [7:0]      bubble_grant;
  logic            debt_full;
  logic            full_next;

  assign broadcast_grant = broadcast_request[0] & ~debt_full;
  assign bubble_grant = bubble_pending & ~{8{broadcast_grant}};

  always_comb begin
    full_next = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      debt_next[bank] = bubble_debt[bank] + 3'(slot_request[bank]) - 3'(bubble_grant[bank]);
      full_next = full_next | (debt_next[bank] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bubble_debt <= '0;
      bubble_pending <= '0;
      debt_full <= 1'b0;
    end
    else begin
      bubble_debt <= debt_next;
      debt_full <= full_next;
      for (int bank = 0; bank < 8; bank++) begin
        bubble_pending[bank] <= debt_next[bank] != 3'd0;
      end
    end
  end

  // GRANT CHAINS
  // One chain per priority order, each evaluated in parallel. The chains of the inactive orders start with
  // every bank busy, so only the active one grants. A port takes the bank of its oldest entry whose bank is
  // still free, which is the bank not yet busy whose older entries' banks are all busy. A broadcast takes
  // every bank, so it starts every chain with all banks busy.
  logic [3:0][3:0][7:0] chain_grant;   // [order][port]

  for (genvar order = 0; order < 4; order++) begin : priority_order
    logic [3:0][7:0] busy;

    assign busy[0] = bubble_pending | {8{~rotation[order] | broadcast_grant}};

    for (genvar position = 0; position < 4; position++) begin : chain_position
      localparam int PORT = (order + position) % 4;
      logic [7:0] take;

      always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
          take[bank] = bank_wanted[PORT][bank] & ~busy[position][bank] & ~|(bank_ahead[PORT][bank] & ~busy[position]);
        end
      end

      assign chain_grant[order][PORT] = take;

      if (position < 3) begin : next_position
        assign busy[position+1] = busy[position] | take;
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      bank_grant[port] = chain_grant[0][port] | chain_grant[1][port] | chain_grant[2][port] | chain_grant[3][port];
    end
  end

  // CROSSBAR
  logic broadcast_launch;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      broadcast_launch <= 1'b0;
    end
    else begin
      broadcast_launch <= broadcast_grant;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      request_valid[bank] = broadcast_launch;
      request_data[bank] = '0;
      for (int port = 0; port < 4; port++) begin
        if (launch_bank[port][bank] || (port == 0 && broadcast_launch)) begin
          request_valid[bank] = 1'b1;
          request_data[bank] = request_data[bank] | {launch_data[port][40:38], 2'(port), launch_data[port][37:0]};
        end
      end
    end
  end

  // CHECKS
  only_port_zero_broadcasts : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) broadcast_request[3:1] == 3'd0);

  for (genvar bank = 0; bank < 8; bank++) begin : bank_checks
    logic [5:0] owners;

    assign owners = {bank_grant[0][bank], bank_grant[1][bank], bank_grant[2][bank], bank_grant[3][bank], bubble_grant[bank], broadcast_grant};

    one_owner_per_slot : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (owners & (owners - 1'b1)) == '0);
    debt_never_overflows : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(bubble_debt[bank] == 3'd7 && slot_request[bank] && !bubble_grant[bank]));
  end

endmodule
