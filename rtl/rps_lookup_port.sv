// Request side of a lookup port, from its pins to the issue candidates of its queue.
module rps_lookup_port #(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 pin_reset_n,      // one stage ahead of reset_n
  input  logic                 scan_en,
  input  logic                 banks_ready,
  // PINS
  input  logic                 request_valid,
  input  logic [39:0]          request_data,
  output logic                 request_ready,
  // REORDER BUFFER
  input  logic                 released,
  // ARBITRATION
  output logic [7:0]           bank_wanted,
  output logic [7:0][7:0]      bank_ahead,        // per bank: banks of older entries that go first
  output logic                 broadcast_request,
  input  logic [7:0]           bank_grant,
  input  logic                 broadcast_grant,
  // LAUNCH
  output logic [7:0]           launch_bank,
  output logic                 launch_foot,
  output logic [41:0]          launch_data        // write in range, op, sequence, local group, operand
);

  localparam int SLOTS = 4;
  localparam int CANDIDATES = SLOTS + 1;
  localparam int NEWEST = SLOTS;

  // PIN REGISTERS
  // The port register takes the pins only while ready is 1. With ready 0 it can hold a request that found
  // the queue full, which then still competes for its bank as the newest candidate.
  logic        waiting;
  logic [39:0] pin_data;
  logic [3:0]  pin_sequence;
  logic        ready_before;
  logic        arrived;
  logic        slot_available;
  logic [3:0]  arrival_sequence;
  logic [3:0]  arrival_next;
  logic [CANDIDATES-1:0] issued;

  assign arrived = waiting & ready_before;
  assign arrival_next = arrival_sequence + 4'(arrived);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= 1'b0;
      ready_before <= 1'b0;
      arrival_sequence <= 4'd0;
    end
    else begin
      waiting <= request_ready ? request_valid : (waiting & ~slot_available & ~issued[NEWEST]);
      ready_before <= request_ready;
      arrival_sequence <= arrival_next;
    end
  end

  always_ff @(posedge clk) begin
    if (request_ready) begin
      pin_data <= request_data;
      pin_sequence <= arrival_next;
    end
  end

  // NEW REQUEST DECODE
  logic [2:0]  new_operation;
  logic [24:0] new_operand;
  logic [7:0]  new_bank;
  logic        new_bank_operation;
  logic        new_register;
  logic        new_write;
  logic [41:0] new_payload;

  function automatic logic write_in_range(input logic [24:0] operand);
    logic [19:0] value;
    value = operand[19:0];
    case (operand[24:20])
      5'd0: write_in_range = value <= 20'd32;
      5'd1, 5'd2, 5'd3, 5'd6, 5'd7: write_in_range = 1'b1;
      5'd4: write_in_range = value >= 20'd1 && value <= 20'd15;
      5'd5: write_in_range = value >= 20'd12 && value <= 20'd20;
      default: write_in_range = 1'b0;
    endcase
  endfunction

  assign new_operation = pin_data[39:37];
  assign new_operand = pin_data[24:0];
  assign new_bank = 8'b1 << pin_data[27:25];

  if (PORT == 0) begin : configuration_port
    assign new_bank_operation = new_operation == 3'd0 || new_operation == 3'd3 || new_operation == 3'd4;
    assign new_register = new_operation == 3'd1 || new_operation == 3'd2;
    assign new_write = new_operation == 3'd1 && write_in_range(new_operand);
  end
  else begin : lookup_only_port
    assign new_bank_operation = new_operation == 3'd0;
    assign new_register = 1'b0;
    assign new_write = 1'b0;
  end

  assign new_payload = {new_write, new_operation, pin_sequence, pin_data[36:28], new_operand};

  // QUEUE SLOTS
  // Slots never move. A slot's age against the others is kept in slot_ahead, set when it is loaded.
  logic [SLOTS-1:0]            slot_valid;
  logic [SLOTS-1:0][7:0]       slot_bank;
  logic [SLOTS-1:0]            slot_bank_operation;
  logic [SLOTS-1:0]            slot_register;
  logic [SLOTS-1:0][41:0]      slot_payload;
  logic [SLOTS-1:0][SLOTS-1:0] slot_ahead;          // [i][j]: slot j is older than slot i
  logic [SLOTS-1:0]            slot_target;
  logic [SLOTS-1:0]            slot_load;

  always_comb begin
    slot_target = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        slot_target = '0;
        slot_target[slot] = 1'b1;
      end
    end
  end

  // The port register is written to a free slot even when it issues at once, so that the launch stage can
  // read it there.
  assign slot_available = ~&slot_valid;
  assign slot_load = slot_target & {SLOTS{waiting}};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : queue_slot
    logic        slot_clock;
    logic [7:0]  bank;
    logic        bank_operation;
    logic [40:0] payload;

    rps_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_load[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      bank <= new_bank;
      bank_operation <= new_bank_operation;
      payload <= new_payload[40:0];
    end

    assign slot_bank[slot] = bank;
    assign slot_bank_operation[slot] = bank_operation;

    // Only port 0 takes register operations.
    if (PORT == 0) begin : register_flags
      logic register_operation;
      logic write;

      always_ff @(posedge slot_clock) begin
        register_operation <= new_register;
        write <= new_write;
      end

      assign slot_register[slot] = register_operation;
      assign slot_payload[slot] = {write, payload};
    end
    else begin : no_register_flags
      assign slot_register[slot] = 1'b0;
      assign slot_payload[slot] = {1'b0, payload};
    end
  end

  // CANDIDATES
  // The port register is the newest candidate, so a request can issue in the cycle after its transfer.
  logic [CANDIDATES-1:0]                 candidate_valid;
  logic [CANDIDATES-1:0][7:0]            candidate_bank;
  logic [CANDIDATES-1:0]                 candidate_bank_operation;
  logic [CANDIDATES-1:0]                 candidate_register;
  logic [CANDIDATES-1:0]                 candidate_write;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] candidate_ahead;

  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      candidate_valid[index] = slot_valid[index];
      candidate_bank[index] = slot_bank[index];
      candidate_bank_operation[index] = slot_bank_operation[index];
      candidate_register[index] = slot_register[index];
      candidate_write[index] = slot_payload[index][41];
      candidate_ahead[index] = {1'b0, slot_ahead[index]};
    end
    candidate_valid[NEWEST] = waiting;
    candidate_bank[NEWEST] = new_bank;
    candidate_bank_operation[NEWEST] = new_bank_operation;
    candidate_register[NEWEST] = new_register;
    candidate_write[NEWEST] = new_write;
    candidate_ahead[NEWEST] = {1'b0, {SLOTS{1'b1}}};
  end

  // ISSUE CANDIDATES
  logic [CANDIDATES-1:0][7:0] lookup_ahead;
  logic [CANDIDATES-1:0]      register_ahead;
  logic [CANDIDATES-1:0]      anything_ahead;
  logic [CANDIDATES-1:0]      first;
  logic [CANDIDATES-1:0]      eligible;
  logic [CANDIDATES-1:0]      oldest;
  logic                       foot_issue;

  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      lookup_ahead[index] = '0;
      register_ahead[index] = 1'b0;
      anything_ahead[index] = 1'b0;
      for (int other = 0; other < CANDIDATES; other++) begin
        if (candidate_ahead[index][other] && candidate_valid[other]) begin
          anything_ahead[index] = 1'b1;
          register_ahead[index] = register_ahead[index] | candidate_register[other];
          if (candidate_bank_operation[other]) begin
            lookup_ahead[index] = lookup_ahead[index] | candidate_bank[other];
          end
        end
      end
    end
  end

  // An older entry for the same bank always goes first, so each group keeps its order.
  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      first[index] = candidate_valid[index] & candidate_bank_operation[index] & ~|(lookup_ahead[index] & candidate_bank[index]);
      eligible[index] = first[index] & ~register_ahead[index];
      oldest[index] = candidate_valid[index] & ~anything_ahead[index];
    end
  end

  // Other operations are answered at the foot and leave only from the head of the queue.
  assign foot_issue = |(oldest & ~candidate_bank_operation & ~candidate_write);
  assign broadcast_request = |(oldest & candidate_write);

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_wanted[bank] = 1'b0;
      bank_ahead[bank] = '0;
      for (int index = 0; index < CANDIDATES; index++) begin
        if (candidate_bank[index][bank]) begin
          bank_wanted[bank] = bank_wanted[bank] | (eligible[index] & ~foot_issue);
          bank_ahead[bank] = bank_ahead[bank] | (lookup_ahead[index] & {8{first[index]}});
        end
      end
    end
  end

  // ISSUED ENTRIES
  logic                  issued_any;

  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      issued[index] = (eligible[index] & |(bank_grant & candidate_bank[index])) | (oldest[index] & (foot_issue | (candidate_write[index] & broadcast_grant)));
    end
  end

  assign issued_any = |bank_grant | foot_issue | broadcast_grant;

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      slot_ahead <= '0;
    end
    else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_valid[slot] <= (slot_valid[slot] & ~issued[slot]) | (slot_load[slot] & ~issued[NEWEST]);
        for (int other = 0; other < SLOTS; other++) begin
          if (other != slot && slot_load[slot]) begin
            slot_ahead[slot][other] <= slot_valid[other];
          end
          else if (other != slot && slot_load[other]) begin
            slot_ahead[slot][other] <= 1'b0;
          end
        end
      end
    end
  end

  // LAUNCH
  // The grant is registered here and the entry's payload is read in the next cycle, from its slot or from
  // the port register when it held the entry for want of a slot (ready was 0, so it has not been overwritten).
  logic [CANDIDATES-1:0] launch_first;
  logic [SLOTS-1:0]      launch_oldest;
  logic [CANDIDATES-1:0] launch_select;
  logic [7:0]            launch_newest_bank;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      launch_bank <= '0;
      launch_foot <= 1'b0;
    end
    else begin
      launch_bank <= bank_grant;
      launch_foot <= foot_issue | broadcast_grant;
    end
  end

  always_ff @(posedge clk) begin
    launch_first <= {eligible[NEWEST] & ~slot_available, eligible[SLOTS-1:0] | (slot_target & {SLOTS{eligible[NEWEST]}})};
    launch_oldest <= oldest[SLOTS-1:0] | (slot_target & {SLOTS{oldest[NEWEST]}});
    launch_newest_bank <= new_bank;
  end

  always_comb begin
    launch_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      launch_select[slot] = (launch_first[slot] & |(launch_bank & slot_bank[slot])) | (launch_oldest[slot] & launch_foot);
      if (launch_select[slot]) begin
        launch_data = launch_data | slot_payload[slot];
      end
    end
    // A held port register is never the oldest candidate, so only a bank grant can take it from there.
    launch_select[NEWEST] = launch_first[NEWEST] & |(launch_bank & launch_newest_bank);
    if (launch_select[NEWEST]) begin
      launch_data = launch_data | new_payload;
    end
  end

  // READY
  // Ready is a register, so it counts a transfer that may still arrive under the current ready.
  logic [2:0] occupancy;
  logic [3:0] queue_demand;
  logic       queue_room;
  logic [4:0] outstanding;
  logic [5:0] buffer_demand;
  logic       buffer_room;

  always_comb begin
    occupancy = 3'(waiting);
    for (int slot = 0; slot < SLOTS; slot++) begin
      occupancy = occupancy + 3'(slot_valid[slot]);
    end
  end

  assign queue_demand = 4'(occupancy) + 4'(request_ready);
  assign queue_room = queue_demand <= 4'd4 || (queue_demand == 4'd5 && issued_any);
  assign buffer_demand = 6'(outstanding) + 6'(arrived) + 6'(request_ready);
  assign buffer_room = buffer_demand <= 6'd15 || (buffer_demand == 6'd16 && released);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= 5'd0;
    end
    else begin
      outstanding <= outstanding + 5'(arrived) - 5'(released);
    end
  end

  // Ready takes its reset one stage ahead of the port logic, so that no word is taken in the first cycle of
  // reset.
  always_ff @(posedge clk) begin
    if (!pin_reset_n) begin
      request_ready <= 1'b0;
    end
    else begin
      request_ready <= banks_ready & queue_room & buffer_room;
    end
  end

  // CHECKS
  queue_never_overflows : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(waiting && !slot_available && request_ready));
  buffer_never_overflows : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) 6'(outstanding) + 6'(arrived) <= 6'd16);
  one_issue_per_cycle : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (issued & (issued - 1'b1)) == '0);
  one_bank_per_cycle : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (bank_grant & (bank_grant - 1'b1)) == '0);

endmodule
