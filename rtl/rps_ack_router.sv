// Acknowledgment input that steers each word to the bank of its group.
module rps_ack_router (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        pin_reset_n,       // one stage ahead of reset_n
  input  logic        banks_ready,
  // PINS
  input  logic        ack_valid,
  input  logic [21:0] ack_fields,        // group, marker sequence, destination
  output logic        ack_ready,
  // BANKS
  output logic [7:0]  bank_valid,
  output logic [18:0] bank_data,         // local group, marker sequence, destination
  input  logic [7:0]  bank_ready
);

  localparam int ENTRIES = 3;

  // PIN REGISTERS
  logic        pin_valid;
  logic [21:0] pin_fields;
  logic        ready_before;
  logic        accepted;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
      ready_before <= 1'b0;
    end
    else begin
      pin_valid <= ack_valid;
      ready_before <= ack_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_fields <= ack_fields;
  end

  assign accepted = pin_valid & ready_before;

  // QUEUE
  logic [ENTRIES-1:0][21:0] entry;
  logic [1:0]               write_pointer;
  logic [1:0]               read_pointer;
  logic [1:0]               count;
  logic [1:0]               count_next;
  logic [21:0]              head;
  logic [2:0]               head_bank;
  logic                     pop;

  always_comb begin
    case (read_pointer)
      2'd1: head = entry[1];
      2'd2: head = entry[2];
      default: head = entry[0];
    endcase
  end

  assign head_bank = head[12:10];
  assign bank_valid = (8'b1 << head_bank) & {8{count != 2'd0}};
  assign bank_data = {head[21:13], head[9:0]};
  assign pop = |(bank_valid & bank_ready);
  assign count_next = count + 2'(accepted) - 2'(pop);

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (accepted && write_pointer == 2'(index)) begin
        entry[index] <= pin_fields;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end
    else begin
      if (accepted) begin
        write_pointer <= (write_pointer == 2'(ENTRIES - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(ENTRIES - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  // Ready is a register, so it keeps room for the word that may still arrive under the current ready. It
  // takes its reset one stage ahead of the rest, so that no word is taken in the first cycle of reset.
  always_ff @(posedge clk) begin
    if (!pin_reset_n) begin
      ack_ready <= 1'b0;
    end
    else begin
      ack_ready <= banks_ready && 3'(count_next) + 3'(ack_ready) <= 3'd2;
    end
  end

  // CHECKS
  queue_never_overflows : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(accepted && count == 2'(ENTRIES) && !pop));

endmodule
