`timescale 1ns/1ps

module bank_pins_tb;

  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_REGISTER_WRITE = 3'd1;
  localparam logic [2:0] OP_GROUP_WRITE = 3'd3;
  localparam int ADDRESS_HYSTERESIS = 4;
  localparam int ADDRESS_WINDOW_LOG2 = 5;
  localparam int ADDRESS_QUIET_PERIOD = 7;
  localparam int WINDOW = 4096;
  localparam int DECIDED_GROUP = 8;       // five destinations, decided by the sweep
  localparam int FORCED_GROUP = 300;      // one destination, forced to fabric
  localparam int HELD_PORT = 1;
  localparam int HELD_ANSWERS = 20;
  localparam int CYCLE_LIMIT = 20000;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic [42:0] req_data = '0;
  logic        rsp_valid;
  logic [29:0] rsp_data;
  logic [3:0]  rsp_release = '0;
  logic        slot_req;
  logic        marker_valid;
  logic        marker_ready = 1'b1;
  logic [27:0] marker_data;
  logic        ack_valid = 1'b0;
  logic        ack_ready;
  logic [18:0] ack_data = '0;
  logic        mode_valid;
  logic        mode_ready = 1'b1;
  logic [21:0] mode_data;
  logic        init_done;
  logic [1:0]  scan_out;

  rps_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_release  (rsp_release),
    .slot_req     (slot_req),
    .load_index   (8'd0),
    .marker_valid (marker_valid),
    .marker_ready (marker_ready),
    .marker_data  (marker_data),
    .ack_valid    (ack_valid),
    .ack_ready    (ack_ready),
    .ack_data     (ack_data),
    .mode_valid   (mode_valid),
    .mode_ready   (mode_ready),
    .mode_data    (mode_data),
    .init_done    (init_done),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out)
  );

  always #0.5 clk = ~clk;

  longint cycle = 0;
  int     errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // BENCH STATE
  logic [42:0] requests [$];
  logic [18:0] acks [$];
  longint      release_at [4][$];
  int          answers [4];
  int          held;
  bit          holding;
  bit          mode_allowed = 1'b1;
  int          markers [int];
  logic [27:0] marker_of [int];
  longint      marker_time [int];
  int          modes [int];
  logic [23:0] answer_words [$];
  logic        mode_valid_last = 1'b0;
  logic        mode_ready_last = 1'b0;
  logic [21:0] mode_data_last;
  int          sequence_number = 0;
  bit          judging = 1'b0;

  // OUTPUTS
  // An answer leaves its port 3 cycles after it leaves the bank, except on the held port while answers
  // are held. A mode change must not be offered while the bench holds back an answer.
  always @(posedge clk) begin
    int port;
    int group;
    cycle++;
    if (judging && rsp_valid === 1'b1) begin
      port = rsp_data[29:28];
      answers[port]++;
      if (port == HELD_PORT)
        answer_words.push_back(rsp_data[23:0]);
      if (holding && port == HELD_PORT)
        held++;
      else
        release_at[port].push_back(cycle + 3);
    end
    if (judging && marker_valid === 1'b1 && marker_ready) begin
      group = marker_data[27:19];
      markers[group] = markers.exists(group) ? markers[group] + 1 : 1;
      marker_of[group] = marker_data;
      marker_time[group] = cycle;
      $display("cycle %0d: marker %07h", cycle, marker_data);
    end
    if (judging && mode_valid === 1'b1 && !mode_allowed)
      fail($sformatf("mode change %06h offered before the last of %0d held answers has left port %0d", mode_data, held, HELD_PORT));
    if (judging && mode_valid_last === 1'b1 && !mode_ready_last && (mode_valid !== 1'b1 || mode_data !== mode_data_last))
      fail($sformatf("mode change %06h withdrawn or changed before its transfer", mode_data_last));
    if (judging && mode_valid === 1'b1 && mode_ready) begin
      group = mode_data[21:13];
      modes[group] = modes.exists(group) ? modes[group] + 1 : 1;
      $display("cycle %0d: mode change %06h", cycle, mode_data);
    end
    mode_valid_last = mode_valid;
    mode_ready_last = mode_ready;
    mode_data_last = mode_data;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: the run passed %0d cycles", CYCLE_LIMIT));
      $display("BENCH FAIL watchdog");
      $fatal(1, "watchdog");
    end
  end

  // INPUTS
  // A request goes in every fourth cycle, so that the bank finds free slots for its state writes and
  // sweep without a slot arbiter. An acknowledgment is held until it is taken.
  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      rsp_release[port] <= release_at[port].size() > 0 && release_at[port][0] <= cycle;
      if (release_at[port].size() > 0 && release_at[port][0] <= cycle)
        void'(release_at[port].pop_front());
    end
    if (requests.size() > 0 && cycle % 4 == 0) begin
      req_valid <= 1'b1;
      req_data <= requests.pop_front();
    end
    else
      req_valid <= 1'b0;
    if (ack_valid && ack_ready)
      ack_valid <= 1'b0;
    if ((!ack_valid || ack_ready) && acks.size() > 0) begin
      ack_valid <= 1'b1;
      ack_data <= acks.pop_front();
    end
  end

  // REQUESTS
  function automatic void send(logic [2:0] operation, int port, int group, logic [24:0] operand);
    requests.push_back({operation, 2'(port), 4'(sequence_number), 9'(group), operand});
    sequence_number++;
  endfunction

  function automatic void register_write(int address, int value);
    send(OP_REGISTER_WRITE, 0, 0, {5'(address), 20'(value)});
  endfunction

  function automatic void group_write(int group, int field, int value);
    send(OP_GROUP_WRITE, 0, group, {7'd0, 2'(field), 16'(value)});
  endfunction

  task automatic wait_sent();
    while (requests.size() > 0 || req_valid)
      @(negedge clk);
  endtask

  task automatic wait_marker(int group, longint deadline);
    while (!markers.exists(group) && cycle < deadline)
      @(negedge clk);
  endtask

  task automatic wait_mode(int group, int timeout);
    longint deadline = cycle + timeout;
    while (!modes.exists(group) && cycle < deadline)
      @(negedge clk);
    if (!modes.exists(group))
      fail($sformatf("group %0d: no mode change within %0d cycles", group, timeout));
  endtask

  function automatic void acknowledge(int group, int destinations);
    for (int destination = 0; destination < destinations; destination++)
      acks.push_back({9'(group), marker_of[group][18:14], 5'(destination)});
  endfunction

  // TESTS
  initial begin
    longint written;
    longint offered;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    judging = 1'b1;
    while (init_done !== 1'b1)
      @(negedge clk);

    // A HYSTERESIS write of 0 is out of range and must leave HYSTERESIS at 1, so the decided group
    // migrates at its first judged visit and not one window later.
    $display("cycle %0d: HYSTERESIS write of 0 after a write of 1", cycle);
    register_write(ADDRESS_QUIET_PERIOD, 64);
    register_write(ADDRESS_HYSTERESIS, 1);
    register_write(ADDRESS_HYSTERESIS, 0);
    register_write(ADDRESS_WINDOW_LOG2, 12);
    wait_sent();
    written = cycle;
    group_write(DECIDED_GROUP, 0, 16'h001f);
    group_write(FORCED_GROUP, 0, 16'h0001);
    group_write(FORCED_GROUP, 2, 2);
    wait_sent();
    wait_marker(DECIDED_GROUP, written + 2 * WINDOW + 64);
    if (!markers.exists(DECIDED_GROUP))
      fail($sformatf("group %0d: no marker in the first judged pass, by cycle %0d", DECIDED_GROUP, cycle));
    else if (marker_time[DECIDED_GROUP] < written + WINDOW)
      fail($sformatf("group %0d: marker at cycle %0d, inside the clearing pass", DECIDED_GROUP, marker_time[DECIDED_GROUP]));
    else if (marker_of[DECIDED_GROUP][11:10] != 2'd2 || marker_of[DECIDED_GROUP][5:0] != 6'd5)
      fail($sformatf("group %0d: marker %07h, expected egress with 5 destinations", DECIDED_GROUP, marker_of[DECIDED_GROUP]));
    wait_marker(DECIDED_GROUP, written + 4 * WINDOW);
    if (markers.exists(DECIDED_GROUP)) begin
      acknowledge(DECIDED_GROUP, 5);
      wait_mode(DECIDED_GROUP, 400);
    end

    // The forced group's mode change must wait for every hold answer of the held port, and must be
    // offered with mode_ready low once the last one has left.
    $display("cycle %0d: mode change behind %0d held answers of port %0d, mode_ready low", cycle, HELD_ANSWERS, HELD_PORT);
    mode_ready = 1'b0;
    wait_marker(FORCED_GROUP, written + 3 * WINDOW);
    if (!markers.exists(FORCED_GROUP))
      fail($sformatf("group %0d: forced migration's marker by cycle %0d not seen", FORCED_GROUP, cycle));
    else begin
      holding = 1'b1;
      for (int n = 0; n < HELD_ANSWERS; n++)
        send(OP_LOOKUP, HELD_PORT, FORCED_GROUP, 25'd64);
      wait_sent();
      while (held < HELD_ANSWERS)
        @(negedge clk);
      foreach (answer_words[i])
        if (answer_words[i][23:16] != 8'h30)
          fail($sformatf("lookup %0d of group %0d answered %06h, expected mode hold and epoch 0", i, FORCED_GROUP, answer_words[i]));
      mode_allowed = 1'b0;
      acknowledge(FORCED_GROUP, 1);
      repeat (100) @(negedge clk);
      for (int n = 0; n < HELD_ANSWERS; n++)
        release_at[HELD_PORT].push_back(cycle + n);
      holding = 1'b0;
      while (release_at[HELD_PORT].size() > 0)
        @(negedge clk);
      mode_allowed = 1'b1;
      offered = cycle + 20;
      while (mode_valid !== 1'b1 && cycle < offered)
        @(negedge clk);
      if (mode_valid !== 1'b1)
        fail($sformatf("group %0d: no mode change offered within 20 cycles of the last release, with mode_ready low",
                       FORCED_GROUP));
      repeat (5) @(negedge clk);
      mode_ready = 1'b1;
      wait_mode(FORCED_GROUP, 50);
      @(negedge clk);
      if (modes.exists(FORCED_GROUP) && modes[FORCED_GROUP] != 1)
        fail($sformatf("group %0d: %0d mode changes taken, expected one", FORCED_GROUP, modes[FORCED_GROUP]));
    end

    repeat (20) @(negedge clk);
    $display("markers %0d, mode changes %0d, answers %0d %0d %0d %0d, cycles %0d", markers.size(), modes.size(),
             answers[0], answers[1], answers[2], answers[3], cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
