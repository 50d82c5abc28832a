// Self-checking test of the SRAM wrappers and the macro models behind them.
module macro_models_tb;

  localparam int RANDOM_CYCLES = 4000;

  logic clk;
  int   passed = 0;
  int   failed = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // STATE STORE 256X64
  logic        state_enable = 1'b0;
  logic        state_write = 1'b0;
  logic [7:0]  state_address = '0;
  logic [63:0] state_write_data = '0;
  logic [63:0] state_read_data;

  logic [63:0] state_memory [256];
  logic [63:0] state_known [256];
  logic [63:0] state_expected = '0;
  logic [63:0] state_expected_known = '0;

  rps_sram_256x64 u_state (
    .clk        (clk),
    .enable     (state_enable),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .read_data  (state_read_data)
  );

  // COUNTERS 128X64, FULL WORD
  logic        counter_read_enable = 1'b0;
  logic [6:0]  counter_read_address = '0;
  logic [63:0] counter_read_data;
  logic        counter_write_enable = 1'b0;
  logic [6:0]  counter_write_address = '0;
  logic [63:0] counter_write_data = '0;

  logic [63:0] counter_memory [128];
  logic [63:0] counter_known [128];
  logic [63:0] counter_expected = '0;
  logic [63:0] counter_expected_known = '0;

  rps_sram_128x64 u_counters (
    .clk           (clk),
    .read_enable   (counter_read_enable),
    .read_address  (counter_read_address),
    .read_data     (counter_read_data),
    .write_enable  (counter_write_enable),
    .write_address (counter_write_address),
    .write_data    (counter_write_data)
  );

  // COUNTERS 128X64, MASKED
  // The counter wrapper ties the mask high, so the model's masked write is driven directly.
  logic        masked_read_enable = 1'b0;
  logic [6:0]  masked_read_address = '0;
  logic [63:0] masked_read_data;
  logic        masked_write_enable = 1'b0;
  logic [6:0]  masked_write_address = '0;
  logic [63:0] masked_write_data = '0;
  logic [63:0] masked_write_mask = '0;

  logic [63:0] masked_memory [128];
  logic [63:0] masked_known [128];
  logic [63:0] masked_expected = '0;
  logic [63:0] masked_expected_known = '0;

  fakeregfile_128x64 u_masked (
    .rclk      (clk),
    .ren_in    (masked_read_enable),
    .raddr_in  (masked_read_address),
    .rdata_out (masked_read_data),
    .wclk      (clk),
    .wen_in    (masked_write_enable),
    .waddr_in  (masked_write_address),
    .wdata_in  (masked_write_data),
    .wmask_in  (masked_write_mask)
  );

  // RECORDS 32X46
  logic        record_read_enable = 1'b0;
  logic [4:0]  record_read_address = '0;
  logic [45:0] record_read_data;
  logic        record_write_enable = 1'b0;
  logic [4:0]  record_write_address = '0;
  logic [45:0] record_write_data = '0;
  logic [45:0] record_write_mask = '0;

  logic [45:0] record_memory [32];
  logic [45:0] record_known [32];
  logic [45:0] record_expected = '0;
  logic [45:0] record_expected_known = '0;

  rps_sram_32x46 u_records (
    .clk           (clk),
    .read_enable   (record_read_enable),
    .read_address  (record_read_address),
    .read_data     (record_read_data),
    .write_enable  (record_write_enable),
    .write_address (record_write_address),
    .write_data    (record_write_data),
    .write_mask    (record_write_mask)
  );

  // CHECKS
  // Only bits that have been written are compared, because a never-written word reads as X or as random bits.
  task automatic compare(input string what, input logic [63:0] seen, input logic [63:0] wanted, input logic [63:0] known);
    if (((seen ^ wanted) & known) !== 64'd0) begin
      failed++;
      $display("FAIL %s at %0t: read %h, expected %h (known bits %h)", what, $time, seen, wanted, known);
    end
    else begin
      passed++;
    end
  endtask

  task automatic expect_word(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    compare(what, seen, wanted, {64{1'b1}});
  endtask

  // REFERENCE UPDATE
  // Every read takes the word as it was before this edge's write, which is the stated read-during-write result.
  task automatic predict();
    if (state_enable && !state_write) begin
      state_expected = state_memory[state_address];
      state_expected_known = state_known[state_address];
    end
    if (state_enable && state_write) begin
      state_memory[state_address] = state_write_data;
      state_known[state_address] = {64{1'b1}};
    end

    if (counter_read_enable) begin
      counter_expected = counter_memory[counter_read_address];
      counter_expected_known = counter_known[counter_read_address];
    end
    if (counter_write_enable) begin
      counter_memory[counter_write_address] = counter_write_data;
      counter_known[counter_write_address] = {64{1'b1}};
    end

    if (masked_read_enable) begin
      masked_expected = masked_memory[masked_read_address];
      masked_expected_known = masked_known[masked_read_address];
    end
    if (masked_write_enable) begin
      masked_memory[masked_write_address] = (masked_memory[masked_write_address] & ~masked_write_mask) | (masked_write_data & masked_write_mask);
      masked_known[masked_write_address] = masked_known[masked_write_address] | masked_write_mask;
    end

    if (record_read_enable) begin
      record_expected = record_memory[record_read_address];
      record_expected_known = record_known[record_read_address];
    end
    if (record_write_enable) begin
      record_memory[record_write_address] = (record_memory[record_write_address] & ~record_write_mask) | (record_write_data & record_write_mask);
      record_known[record_write_address] = record_known[record_write_address] | record_write_mask;
    end
  endtask

  // ONE CLOCK CYCLE
  // Inputs change and outputs are checked at the falling edge, away from the active edge.
  task automatic cycle();
    predict();
    @(posedge clk);
    @(negedge clk);
    compare("state read", state_read_data, state_expected, state_expected_known);
    compare("counter read", counter_read_data, counter_expected, counter_expected_known);
    compare("masked counter read", masked_read_data, masked_expected, masked_expected_known);
    compare("record read", {18'd0, record_read_data}, {18'd0, record_expected}, {18'd0, record_expected_known});
  endtask

  task automatic idle();
    state_enable = 1'b0;
    state_write = 1'b0;
    counter_read_enable = 1'b0;
    counter_write_enable = 1'b0;
    masked_read_enable = 1'b0;
    masked_write_enable = 1'b0;
    record_read_enable = 1'b0;
    record_write_enable = 1'b0;
  endtask

  // SINGLE-PORT ACCESS
  task automatic state_access(input logic write, input logic [7:0] address, input logic [63:0] data);
    idle();
    state_enable = 1'b1;
    state_write = write;
    state_address = address;
    state_write_data = data;
    cycle();
    idle();
  endtask

  // DIRECTED STATE STORE
  task automatic test_state();
    state_access(1'b1, 8'd7, 64'hffff_ffff_ffff_ffff);
    state_access(1'b0, 8'd7, '0);
    expect_word("state all ones", state_read_data, 64'hffff_ffff_ffff_ffff);

    state_access(1'b1, 8'd7, 64'd0);
    expect_word("state unchanged during write", state_read_data, 64'hffff_ffff_ffff_ffff);
    state_access(1'b0, 8'd7, '0);
    expect_word("state cleared to zero", state_read_data, 64'd0);

    state_access(1'b1, 8'd200, 64'h1234_5678_0000_0001);
    state_access(1'b1, 8'd200, 64'h1234_5678_0000_0002);
    state_access(1'b0, 8'd200, '0);
    expect_word("state mode 01 to 10", state_read_data, 64'h1234_5678_0000_0002);

    idle();
    state_write = 1'b1;
    state_address = 8'd200;
    state_write_data = 64'hdead_beef_dead_beef;
    cycle();
    state_access(1'b0, 8'd200, '0);
    expect_word("state write without enable", state_read_data, 64'h1234_5678_0000_0002);

    repeat (3) cycle();
    expect_word("state read held", state_read_data, 64'h1234_5678_0000_0002);

    state_access(1'b1, 8'd0, 64'h0000_0000_0000_00a5);
    state_access(1'b1, 8'd255, 64'h5a00_0000_0000_0000);
    state_access(1'b0, 8'd0, '0);
    expect_word("state lowest word", state_read_data, 64'h0000_0000_0000_00a5);
    state_access(1'b0, 8'd255, '0);
    expect_word("state highest word", state_read_data, 64'h5a00_0000_0000_0000);
  endtask

  // DIRECTED COUNTERS
  task automatic test_counters();
    idle();
    counter_write_enable = 1'b1;
    counter_write_address = 7'd3;
    counter_write_data = 64'hffff_ffff_ffff_ffff;
    cycle();

    idle();
    counter_read_enable = 1'b1;
    counter_read_address = 7'd3;
    counter_write_enable = 1'b1;
    counter_write_address = 7'd3;
    counter_write_data = 64'd0;
    cycle();
    expect_word("counter read during write gives old word", counter_read_data, 64'hffff_ffff_ffff_ffff);

    idle();
    counter_read_enable = 1'b1;
    counter_read_address = 7'd3;
    cycle();
    expect_word("counter cleared to zero", counter_read_data, 64'd0);

    idle();
    counter_write_enable = 1'b1;
    counter_write_address = 7'd127;
    counter_write_data = 64'h0000_0001_0000_0001;
    cycle();
    counter_write_data = 64'h0000_0002_0000_0002;
    cycle();
    idle();
    counter_read_enable = 1'b1;
    counter_read_address = 7'd127;
    cycle();
    expect_word("counter field 01 to 10", counter_read_data, 64'h0000_0002_0000_0002);

    idle();
    counter_read_enable = 1'b1;
    counter_read_address = 7'd3;
    counter_write_enable = 1'b1;
    counter_write_address = 7'd127;
    counter_write_data = 64'h0123_4567_89ab_cdef;
    cycle();
    expect_word("counter read beside write", counter_read_data, 64'd0);

    idle();
    repeat (2) cycle();
    expect_word("counter read held", counter_read_data, 64'd0);

    counter_read_enable = 1'b1;
    counter_read_address = 7'd127;
    cycle();
    expect_word("counter written beside read", counter_read_data, 64'h0123_4567_89ab_cdef);
    idle();
  endtask

  // DIRECTED MASKED COUNTER MODEL
  task automatic test_masked();
    idle();
    masked_write_enable = 1'b1;
    masked_write_address = 7'd9;
    masked_write_data = 64'hffff_ffff_ffff_ffff;
    masked_write_mask = 64'hffff_ffff_ffff_ffff;
    cycle();

    masked_write_data = 64'd0;
    masked_write_mask = 64'h0000_00ff_ff00_0000;
    cycle();

    masked_write_data = 64'h0000_0000_0000_0002;
    masked_write_mask = 64'h0000_0000_0000_0003;
    cycle();

    idle();
    masked_read_enable = 1'b1;
    masked_read_address = 7'd9;
    cycle();
    expect_word("masked clear and field 11 to 10", masked_read_data, 64'hffff_ff00_00ff_fffe);

    idle();
    masked_read_enable = 1'b1;
    masked_read_address = 7'd9;
    masked_write_enable = 1'b1;
    masked_write_address = 7'd9;
    masked_write_data = 64'd0;
    masked_write_mask = 64'hffff_ffff_ffff_ffff;
    cycle();
    expect_word("masked read during write gives old word", masked_read_data, 64'hffff_ff00_00ff_fffe);

    idle();
    masked_write_enable = 1'b1;
    masked_write_address = 7'd9;
    masked_write_data = 64'hffff_ffff_ffff_ffff;
    masked_write_mask = 64'd0;
    cycle();
    idle();
    masked_read_enable = 1'b1;
    masked_read_address = 7'd9;
    cycle();
    expect_word("masked write with empty mask", masked_read_data, 64'd0);
    idle();
  endtask

  // DIRECTED RECORDS
  task automatic test_records();
    idle();
    record_write_enable = 1'b1;
    record_write_address = 5'd31;
    record_write_data = 46'h3fff_ffff_ffff;
    record_write_mask = 46'h3fff_ffff_ffff;
    cycle();

    record_write_data = 46'd0;
    record_write_mask = 46'h0000_0000_0008;
    cycle();

    idle();
    record_read_enable = 1'b1;
    record_read_address = 5'd31;
    record_write_enable = 1'b1;
    record_write_address = 5'd31;
    record_write_data = 46'd0;
    record_write_mask = 46'h0000_0000_0080;
    cycle();
    expect_word("record read during write gives old word", {18'd0, record_read_data}, 64'h0000_3fff_ffff_fff7);

    idle();
    record_read_enable = 1'b1;
    record_read_address = 5'd31;
    cycle();
    expect_word("record destination bits cleared", {18'd0, record_read_data}, 64'h0000_3fff_ffff_ff77);

    idle();
    record_write_enable = 1'b1;
    record_write_address = 5'd0;
    record_write_data = 46'h1000_0000_0000;
    record_write_mask = 46'h3fff_ffff_ffff;
    cycle();
    record_write_data = 46'h2000_0000_0000;
    record_write_mask = 46'h3000_0000_0000;
    cycle();
    idle();
    record_read_enable = 1'b1;
    record_read_address = 5'd0;
    cycle();
    expect_word("record field 01 to 10", {18'd0, record_read_data}, 64'h0000_2000_0000_0000);

    idle();
    record_write_enable = 1'b1;
    record_write_address = 5'd0;
    record_write_data = 46'd0;
    record_write_mask = 46'h3fff_ffff_ffff;
    cycle();
    idle();
    record_read_enable = 1'b1;
    record_read_address = 5'd0;
    cycle();
    expect_word("record cleared to zero", {18'd0, record_read_data}, 64'd0);
    idle();
  endtask

  // RANDOM TRAFFIC
  // Addresses are drawn from a few words so that reads often meet a write to the same word.
  task automatic test_random();
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      state_enable = ($urandom_range(3) != 0);
      state_write = 1'($urandom_range(1));
      state_address = 8'($urandom_range(7)) ^ (($urandom_range(3) == 0) ? 8'($urandom) : 8'd0);
      state_write_data = {$urandom, $urandom} & {$urandom, $urandom};

      counter_read_enable = 1'($urandom_range(1));
      counter_read_address = 7'($urandom_range(7));
      counter_write_enable = 1'($urandom_range(1));
      counter_write_address = 7'($urandom_range(7));
      counter_write_data = {$urandom, $urandom} | {$urandom, $urandom};

      masked_read_enable = 1'($urandom_range(1));
      masked_read_address = 7'($urandom_range(7));
      masked_write_enable = 1'($urandom_range(1));
      masked_write_address = 7'($urandom_range(7));
      masked_write_data = {$urandom, $urandom};
      masked_write_mask = {$urandom, $urandom};

      record_read_enable = 1'($urandom_range(1));
      record_read_address = 5'($urandom_range(7));
      record_write_enable = 1'($urandom_range(1));
      record_write_address = 5'($urandom_range(7));
      record_write_data = 46'({$urandom, $urandom});
      record_write_mask = 46'({$urandom, $urandom}) & 46'({$urandom, $urandom});

      cycle();
    end
    idle();
  endtask

  // SEQUENCE
  initial begin
    for (int word = 0; word < 256; word++) begin
      state_known[word] = '0;
      state_memory[word] = '0;
    end
    for (int word = 0; word < 128; word++) begin
      counter_known[word] = '0;
      counter_memory[word] = '0;
      masked_known[word] = '0;
      masked_memory[word] = '0;
    end
    for (int word = 0; word < 32; word++) begin
      record_known[word] = '0;
      record_memory[word] = '0;
    end

    @(negedge clk);
    test_state();
    test_counters();
    test_masked();
    test_records();
    test_random();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (100000) @(posedge clk);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
