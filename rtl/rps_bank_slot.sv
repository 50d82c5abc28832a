// Slot decision for the bank memories, memory clearing after reset and empty-slot requests.
module rps_bank_slot #(
  parameter int BUFFER_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // REQUEST IN THE INPUT REGISTER
  input  logic        request_valid,
  input  logic [2:0]  request_operation,
  input  logic [8:0]  request_group,
  input  logic [1:0]  request_field,

  // STATE BUFFER
  input  logic        buffer_available,
  input  logic [8:0]  buffer_group,
  input  logic [63:0] buffer_word,
  input  logic [$clog2(BUFFER_ENTRIES):0] buffer_occupancy,
  output logic        buffer_retire,

  // INTERNAL WORK
  input  logic        flip_valid,
  input  logic [8:0]  flip_group,
  output logic        flip_issue,
  input  logic [3:0]  sweep_backlog,
  input  logic [8:0]  sweep_group,
  output logic        sweep_issue,

  // PIPELINE
  input  logic [2:0]  address_kind,
  input  logic [8:0]  address_group,
  input  logic [2:0]  read_kind,
  output logic [2:0]  slot_kind,
  output logic [8:0]  slot_group,

  // STATE STORE
  output logic [1:0]  state_enable,
  output logic        state_write,
  output logic [7:0]  state_address,
  output logic [63:0] state_write_data,

  // COUNTER READ
  output logic [3:0]  counter_read_enable,
  output logic [6:0]  counter_read_address,

  // CLEARING
  output logic        clear_active,
  output logic [7:0]  clear_row,
  output logic        init_done,

  output logic        slot_req
);

  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_GROUP_WRITE = 3'd3;
  localparam logic [2:0] OP_GROUP_READ = 3'd4;

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_LOOKUP = 3'd1;
  localparam logic [2:0] KIND_GROUP_READ = 3'd2;
  localparam logic [2:0] KIND_GROUP_WRITE = 3'd3;
  localparam logic [2:0] KIND_ERROR = 3'd4;
  localparam logic [2:0] KIND_SWEEP = 3'd5;
  localparam logic [2:0] KIND_FLIP = 3'd6;

  // CLEARING
  // Both state macros clear a row per cycle for 256 cycles. The counter macros finish after 128.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_row <= '0;
      init_done <= 1'b0;
    end
    else if (clear_active) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == 8'd255) begin
        clear_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // SLOT DECISION
  // A request owns its slot. A free slot retires the oldest buffered write, and otherwise starts
  // a flip or a sweep visit. Register writes and empty slots leave the memories free.
  // A visit waits one slot behind a state write of its own group, so that the visit's decision
  // takes its word from the buffer and not from the write's update stage.
  // The empty slot that the sweep asked for goes to the sweep ahead of the retire. Otherwise a
  // stream of group writes keeps a write waiting in every free slot and the sweep never gets one.
  logic request_owns;
  logic visit_blocked;
  logic sweep_due;
  logic sweep_slot;
  logic sweep_first;

  function automatic logic inserts(input logic [2:0] kind);
    return kind == KIND_GROUP_WRITE || kind == KIND_FLIP;
  endfunction

  assign visit_blocked = inserts(address_kind) && address_group == sweep_group;
  assign sweep_due = sweep_backlog != '0;

  assign request_owns = request_valid
                        && (request_operation == OP_LOOKUP || request_operation == OP_GROUP_READ
                            || request_operation == OP_GROUP_WRITE);

  always_comb begin
    slot_kind = KIND_NONE;
    if (request_valid) begin
      case (request_operation)
        OP_LOOKUP: slot_kind = KIND_LOOKUP;
        OP_GROUP_READ: slot_kind = KIND_GROUP_READ;
        OP_GROUP_WRITE: slot_kind = request_field == 2'd3 ? KIND_ERROR : KIND_GROUP_WRITE;
        default: slot_kind = KIND_NONE;
      endcase
    end
    sweep_first = sweep_slot && sweep_due && !flip_valid && !visit_blocked;
    buffer_retire = !clear_active && !request_owns && buffer_available && !sweep_first;
    flip_issue = !clear_active && !request_owns && !buffer_available && flip_valid;
    sweep_issue = !clear_active && !request_owns && (!buffer_available || sweep_first) && !flip_valid && sweep_due
                  && !visit_blocked;
    if (flip_issue) begin
      slot_kind = KIND_FLIP;
    end
    if (sweep_issue) begin
      slot_kind = KIND_SWEEP;
    end
  end

  // The group is chosen without waiting for the buffer, because it feeds the table search.
  always_comb begin
    if (request_owns) begin
      slot_group = request_group;
    end
    else if (flip_valid) begin
      slot_group = flip_group;
    end
    else begin
      slot_group = sweep_group;
    end
  end

  // STATE STORE
  logic       state_read;
  logic [8:0] state_group;

  assign state_read = slot_kind == KIND_LOOKUP || slot_kind == KIND_GROUP_READ || slot_kind == KIND_GROUP_WRITE
                      || slot_kind == KIND_FLIP || slot_kind == KIND_SWEEP;
  assign state_group = buffer_retire ? buffer_group : slot_group;

  always_comb begin
    state_enable[0] = (state_read || buffer_retire) && !state_group[8];
    state_enable[1] = (state_read || buffer_retire) && state_group[8];
    state_write = buffer_retire;
    state_address = state_group[7:0];
    state_write_data = buffer_word;
    if (clear_active) begin
      state_enable = 2'b11;
      state_write = 1'b1;
      state_address = clear_row;
      state_write_data = '0;
    end
  end

  // COUNTER READ
  logic counter_read;

  assign counter_read = slot_kind == KIND_LOOKUP || slot_kind == KIND_SWEEP;
  assign counter_read_address = slot_group[6:0];

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      counter_read_enable[macro] = counter_read && slot_group[8:7] == macro[1:0];
    end
  end

  // EMPTY-SLOT REQUESTS
  // The bank counts the slots it asked for that have not arrived. Any cycle without a request
  // counts as an arrival, so a request that has been met by an idle port is not repeated.
  // Requests for state writes and flips go out at once. The sweep asks for one slot per visit
  // due, at most one in four cycles, and the gap counts from its own requests only, because
  // write requests every other cycle would otherwise hold it off.
  // Slots arrive in the order they were asked for, so the bank marks the places of the sweep's
  // slots among those to come and gives each to the sweep when it arrives. Writes and flips
  // count only the other slots, so a write never waits longer than with the sweep idle.
  localparam int PLACES = 16;

  logic [4:0]        outstanding;
  logic [4:0]        outstanding_left;
  logic [PLACES-1:0] sweep_places;        // bit k: the slot k places ahead was asked for by the sweep
  logic [PLACES-1:0] places_left;
  logic [3:0]        sweep_asked;
  logic [3:0]        sweep_asked_left;
  logic [3:0]        sweep_wanted;
  logic [5:0]        write_needs;
  logic [1:0]        pulse_gap;
  logic              write_pulse;
  logic              sweep_pulse;
  logic              pulse;
  logic              arrival;

  assign arrival = !request_valid && outstanding != '0;
  assign sweep_slot = arrival && sweep_places[0];

  always_comb begin
    outstanding_left = outstanding;
    places_left = sweep_places;
    sweep_asked_left = sweep_asked;
    if (arrival) begin
      outstanding_left = outstanding - 1'b1;
      places_left = sweep_places >> 1;
    end
    if (sweep_slot) begin
      sweep_asked_left = sweep_asked - 1'b1;
    end
    write_needs = 6'(buffer_occupancy) - (buffer_retire ? 6'd1 : 6'd0)
                  + (inserts(read_kind) ? 6'd1 : 6'd0)
                  + (inserts(address_kind) ? 6'd1 : 6'd0)
                  + (inserts(slot_kind) ? 6'd1 : 6'd0)
                  + ((flip_valid && !flip_issue) ? 6'd1 : 6'd0);
    sweep_wanted = sweep_backlog - (sweep_issue ? 4'd1 : 4'd0);
    write_pulse = init_done && write_needs > 6'(outstanding_left - 5'(sweep_asked_left));
    sweep_pulse = init_done && !write_pulse && pulse_gap == '0 && sweep_wanted > sweep_asked_left
                  && int'(outstanding_left) < PLACES;
    pulse = write_pulse || sweep_pulse;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      sweep_places <= '0;
      sweep_asked <= '0;
      pulse_gap <= '0;
      slot_req <= 1'b0;
    end
    else begin
      outstanding <= outstanding_left + (pulse ? 5'd1 : 5'd0);
      sweep_places <= places_left;
      sweep_asked <= sweep_asked_left;
      slot_req <= pulse;
      if (sweep_pulse) begin
        sweep_places[outstanding_left[3:0]] <= 1'b1;
        sweep_asked <= sweep_asked_left + 1'b1;
        pulse_gap <= 2'd3;
      end
      else if (pulse_gap != '0) begin
        pulse_gap <= pulse_gap - 1'b1;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_outstanding_overflow: assert (!(pulse && outstanding_left == 5'd31));
      sweep_places_counted: assert ($countones(sweep_places) == int'(sweep_asked));
      sweep_places_outstanding: assert ((32'(sweep_places) >> outstanding) == '0);
    end
  end

endmodule
