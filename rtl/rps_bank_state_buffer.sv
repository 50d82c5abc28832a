// Pending state-word writes, merged by group and retired to the state store in allocation order.
module rps_bank_state_buffer #(
  parameter int ENTRIES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // SEARCH
  input  logic [8:0]         search_group,
  output logic [ENTRIES-1:0] search_match,

  // INSERT
  input  logic               insert_valid,
  input  logic [8:0]         insert_group,
  input  logic [63:0]        insert_word,
  input  logic               insert_flip,
  input  logic [4:0]         insert_flip_entry,
  output logic [ENTRIES-1:0] insert_target,

  // FORWARD
  input  logic [ENTRIES-1:0] forward_select,
  output logic               forward_hit,
  output logic [63:0]        forward_word,

  // RETIRE
  input  logic               retire,
  output logic               retire_available,
  output logic [8:0]         retire_group,
  output logic [63:0]        retire_word,
  output logic               retire_flip,
  output logic [4:0]         retire_flip_entry,

  output logic [$clog2(ENTRIES):0] occupancy
);

  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  logic [ENTRIES-1:0]     entry_valid;
  logic [ENTRIES-1:0]     entry_flip;
  logic [8:0]             entry_group [ENTRIES];
  logic [63:0]            entry_word [ENTRIES];
  logic [4:0]             entry_flip_entry [ENTRIES];
  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] tail;

  // SEARCH
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      search_match[index] = entry_valid[index] && entry_group[index] == search_group;
    end
  end

  // INSERT TARGET
  // A word for a group that already waits merges into that entry and keeps its place. The head
  // entry is left alone in the cycle in which it retires, so the merged word gets a new entry.
  logic [ENTRIES-1:0] merge_match;
  logic               merge;
  logic               allocate;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      merge_match[index] = entry_valid[index] && entry_group[index] == insert_group
                           && !(retire && index == int'(head));
    end
  end

  assign merge = |merge_match;
  assign allocate = insert_valid && !merge;

  always_comb begin
    insert_target = merge_match;
    if (!merge) begin
      insert_target = '0;
      insert_target[tail] = 1'b1;
    end
  end

  // ENTRY DATA
  for (genvar index = 0; index < ENTRIES; index++) begin : gen_entry
    logic load;
    logic gated_clk;

    assign load = insert_valid && insert_target[index];

    rps_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [8:0]  group;
    logic [63:0] word;
    logic [4:0]  flip_entry;

    always_ff @(posedge gated_clk) begin
      group <= insert_group;
      word <= insert_word;
      if (insert_flip) begin
        flip_entry <= insert_flip_entry;
      end
    end

    assign entry_group[index] = group;
    assign entry_word[index] = word;
    assign entry_flip_entry[index] = flip_entry;
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_flip <= '0;
      head <= '0;
      tail <= '0;
      occupancy <= '0;
    end
    else begin
      if (retire) begin
        entry_valid[head] <= 1'b0;
        entry_flip[head] <= 1'b0;
        head <= head + 1'b1;
      end
      if (insert_valid) begin
        for (int index = 0; index < ENTRIES; index++) begin
          if (insert_target[index]) begin
            entry_valid[index] <= 1'b1;
            entry_flip[index] <= insert_flip || (merge && entry_flip[index]);
          end
        end
      end
      if (allocate) begin
        tail <= tail + 1'b1;
      end
      case ({allocate, retire})
        2'b10: occupancy <= occupancy + 1'b1;
        2'b01: occupancy <= occupancy - 1'b1;
        default: begin
        end
      endcase
    end
  end

  // FORWARD
  always_comb begin
    forward_word = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (forward_select[index]) begin
        forward_word = forward_word | entry_word[index];
      end
    end
  end

  assign forward_hit = |(forward_select & entry_valid);

  // RETIRE
  assign retire_available = entry_valid[head];
  assign retire_group = entry_group[head];
  assign retire_word = entry_word[head];
  assign retire_flip = entry_flip[head];
  assign retire_flip_entry = entry_flip_entry[head];

  // CHECKS
  // The slot logic keeps room for every word that can still arrive, so the buffer never overflows.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_overflow: assert (!(allocate && int'(occupancy) == ENTRIES));
      no_empty_retire: assert (!(retire && !retire_available));
    end
  end

endmodule
