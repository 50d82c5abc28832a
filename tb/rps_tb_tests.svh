  // WORKLOAD
  // Sustained lookups on all four ports with groups uniform over the banks.
  task automatic test_workload();
    longint start_cycle;
    longint start_count;
    reset_block(10);
    for (int i = 0; i < 64; i++)
      set_destinations($urandom_range(4095), $urandom);
    wait_ports_idle();
    config_percent = 4;
    traffic(1);
    wait_cycles(400);
    start_cycle = cycle;
    start_count = lookups_accepted;
    wait_cycles(12000);
    $display("FIGURE lookups_per_cycle %0.3f", real'(lookups_accepted - start_count) / real'(cycle - start_cycle));
  endtask

  // SINGLE BANK
  task automatic test_single_bank();
    longint start_cycle;
    longint start_count;
    real    rate;
    reset_block(10);
    for (int p = 0; p < 4; p++)
      background_bank[p] = 3;
    traffic(1);
    wait_cycles(300);
    start_cycle = cycle;
    start_count = lookups_accepted;
    wait_cycles(8192);
    rate = real'(lookups_accepted - start_count) / real'(cycle - start_cycle);
    $display("FIGURE bank_lookups_per_cycle %0.3f", rate);

    // The sweep needs one slot in 128 at the default window, and state writes none here.
    if (rate < 1.0 - 1.0 / 128.0 - 0.01)
      bench_fail($sformatf("one bank takes %0.3f lookups per cycle, below one less the sweep's share", rate));
  endtask

  // LATENCY
  task automatic test_latency();
    int latency [8][4];
    int config_latency [$];
    int least = 1000;
    int most = 0;
    int tag;
    string line;
    reset_block(10);
    for (int bank = 0; bank < 8; bank++)
      for (int p = 0; p < 4; p++) begin
        tag = lookup(p, group_of(bank, $urandom_range(511)));
        wait_answer(tag);
        latency[bank][p] = answered_at[tag] - sent_at[tag];
        if (latency[bank][p] < least) least = latency[bank][p];
        if (latency[bank][p] > most) most = latency[bank][p];
        wait_cycles(2);
      end

    step("configuration answers take the same path");
    tag = register_read(ADDRESS_WINDOW_LOG2);
    wait_answer(tag);
    config_latency.push_back(answered_at[tag] - sent_at[tag]);
    tag = register_write(ADDRESS_BYTE_THRESHOLD, 5000);
    wait_answer(tag);
    config_latency.push_back(answered_at[tag] - sent_at[tag]);
    for (int bank = 0; bank < 8; bank++) begin
      tag = group_read(group_of(bank, 7), 0);
      wait_answer(tag);
      config_latency.push_back(answered_at[tag] - sent_at[tag]);
    end

    $display("latency in cycles, request transfer to lkP_rsp_valid");
    $display("bank  port 0  port 1  port 2  port 3");
    for (int bank = 0; bank < 8; bank++)
      $display("%4d  %6d  %6d  %6d  %6d", bank, latency[bank][0], latency[bank][1], latency[bank][2], latency[bank][3]);
    foreach (config_latency[i])
      if (config_latency[i] != 9)
        bench_fail($sformatf("configuration answer %0d after %0d cycles, the specification's latency is 9", i, config_latency[i]));
    for (int bank = 0; bank < 8; bank++)
      for (int p = 0; p < 4; p++)
        if (latency[bank][p] != 9)
          bench_fail($sformatf("bank %0d port %0d latency %0d, the specification's is 9", bank, p, latency[bank][p]));
    $display("FIGURE latency_min_cycles %0d", least);
    $display("FIGURE latency_max_cycles %0d", most);
  endtask

  // MIGRATION
  task automatic test_migration();
    int forced_groups [$];
    int group;
    int tag;
    int full [2];
    int empty_group;
    int decided [3];
    int crowd [$];
    longint late_visit;
    logic [31:0] destinations;

    start_fast(1);
    background_local_lo = 256;
    background_local_hi = 511;

    step("forced groups, six per bank, with sets of every size");
    for (int bank = 0; bank < 8; bank++)
      for (int i = 0; i < 6; i++) begin
        group = group_of(bank, 10 + 16 * i + bank);
        destinations = (i == 0) ? 32'hffff_ffff : $urandom & $urandom;
        if (destinations == 0)
          destinations = 32'h0000_0100;
        set_destinations(group, destinations);
        forced_groups.push_back(group);
      end
    wait_ports_idle();
    wait_quiet_over();

    step("forced migrations under load, shuffled acknowledgments, random ready");
    hot_groups = forced_groups;
    for (int p = 0; p < 4; p++) begin
      hot_percent[p] = 30;
      valid_percent[p] = 70;
    end
    marker_ready_percent = 50;
    mode_ready_percent = 50;
    ready_burst_style = 1;
    ack_order = 0;
    ack_delay_max = 40;
    ack_percent = 70;
    traffic(1);
    foreach (forced_groups[i])
      void'(group_write(forced_groups[i], 2, $urandom_range(3, 2)));
    foreach (forced_groups[i])
      wait_modes(forced_groups[i], 1, 12000);

    step("second migration of each, acknowledged in descending order with per-cycle ready");
    ack_order = 2;
    ready_burst_style = 0;
    marker_ready_percent = 30;
    mode_ready_percent = 70;
    foreach (forced_groups[i])
      void'(group_write(forced_groups[i], 2, (model.current_mode(forced_groups[i]) == MODE_FABRIC) ? 3 : 2));
    foreach (forced_groups[i])
      wait_modes(forced_groups[i], 2, 12000);

    step("all 32 destinations on consecutive cycles, two groups of one bank interleaved");
    marker_ready_percent = 100;
    mode_ready_percent = 100;
    ack_percent = 100;
    ack_order = 1;
    ack_delay_max = 0;
    full[0] = group_of(5, 200);
    full[1] = group_of(5, 201);
    foreach (full[i]) begin
      set_destinations(full[i], 32'hffff_ffff);
      hold_group[full[i]] = 1;
      void'(group_write(full[i], 2, 2));
    end
    foreach (full[i])
      wait_markers(full[i], 1, 9000);
    for (int d = 0; d < 32; d++) begin
      queue_ack(held_acks[full[0]][d], cycle + 4 + 2 * d);
      queue_ack(held_acks[full[1]][d], cycle + 5 + 2 * d);
    end
    foreach (full[i]) begin
      held_acks.delete(full[i]);
      hold_group.delete(full[i]);
    end
    foreach (full[i])
      wait_modes(full[i], 1, 2000);

    step("empty destination set");
    empty_group = group_of(6, 150);
    marker_ready_percent = 0;
    void'(group_write(empty_group, 2, 2));
    wait_cycles(4096 + 300);
    marker_ready_percent = 100;
    wait_modes(empty_group, 1, 9000);
    expect_mode(empty_group, MODE_FABRIC);

    step("decided migrations: fanout at the threshold, no traffic, heavy traffic");
    decided[0] = group_of(1, 120);
    decided[1] = group_of(2, 121);
    decided[2] = group_of(3, 122);
    void'(register_write(ADDRESS_PACKET_THRESHOLD, 16));
    set_destinations(decided[0], 32'h0000_0008);
    void'(group_write(decided[0], 2, 2));
    set_destinations(decided[1], 32'h0000_00ff);
    model.set_hint(decided[1], 1 << MODE_EGRESS);
    set_destinations(decided[2], 32'h00ff_0000);
    model.set_hint(decided[2], 1 << MODE_FABRIC);
    add_burst(decided[2], cycle, cycle + 30000);
    wait_modes(decided[0], 1, 9000);
    void'(group_write(decided[0], 2, 0));
    wait_modes(decided[0], 2, 9000);
    wait_modes(decided[1], 1, 9000);
    wait_modes(decided[2], 1, 9000);
    expect_mode(decided[0], MODE_INGRESS);
    expect_mode(decided[1], MODE_EGRESS);
    expect_mode(decided[2], MODE_FABRIC);
    burst_group.delete();
    burst_from.delete();
    burst_to.delete();
    model.set_hint(decided[2], (1 << MODE_FABRIC) | (1 << MODE_EGRESS));

    step("stale, wrong and duplicated acknowledgments, dropped and counted");
    bad_ack_percent = 100;
    for (int bank = 0; bank < 8; bank++)
      void'(group_write(group_of(bank, 10 + bank), 2, 1));
    for (int bank = 0; bank < 8; bank++)
      wait_modes(group_of(bank, 10 + bank), 3, 9000);
    bad_ack_percent = 0;
    for (int i = 0; i < 12; i++)
      queue_ack(taken_acks[$urandom_range(taken_acks.size() - 1)], cycle + i);
    queue_ack({12'd4093, 5'd7, 5'd3, 10'd0}, cycle + 20);
    wait_cycles(200);
    for (int bank = 0; bank < 8; bank++)
      tag = group_read(group_of(bank, 300), 3);
    wait_answer(tag);

    step("more migrations than entries in every bank, with lookups of each group");
    calibrate_sweep();
    hold_all_acks = 1;
    for (int bank = 0; bank < 8; bank++)
      for (int i = 0; i < ((bank == 4) ? 40 : 34); i++) begin
        group = group_of(bank, (bank == 4) ? 130 + i : 160 + i);
        set_destinations(group, (32'h0000_0003 << (i % 30)) | 32'h8000_0000);
        void'(group_write(group, 2, 3));
        crowd.push_back(group);
      end
    hot_groups = crowd;
    wait_cycles(5000);

    // Every entry completes while mode_ready is low, so its flip retires before its mode change leaves.
    // A short burst of mode_ready frees a few entries, and the migrations still waiting for an entry
    // start in them at their next visit, while the other entries still wait for their mode change.
    mode_ready_percent = 0;
    release_all_acks();
    while (ack_queue.size() > 0 || ack_holding)
      @(negedge clk);
    wait_cycles(400);
    mode_ready_percent = 100;
    wait_cycles(8);
    mode_ready_percent = 0;
    late_visit = cycle;
    foreach (crowd[i])
      if (modes_started(crowd[i]) == 0 && next_visit(crowd[i], cycle) > late_visit)
        late_visit = next_visit(crowd[i], cycle);
    while (cycle < late_visit + 200)
      @(negedge clk);
    mode_ready_percent = 100;
    foreach (crowd[i])
      wait_modes(crowd[i], 1, 12000);

    step("every in-flight entry taken again");
    hold_all_acks = 1;
    foreach (crowd[i])
      void'(group_write(crowd[i], 2, 1));
    wait_cycles(4600);
    release_all_acks();
    foreach (crowd[i])
      wait_modes(crowd[i], 2, 12000);
    traffic(0);
    hot_groups.delete();
    wait_ports_idle();

    write_storms();
    epoch_wrap();
  endtask

  // Ports 1 to 3 saturate one bank while port 0 streams group writes and reads to the groups
  // that its sweep is about to visit, so the pending-write buffer fills and visits meet writes.
  task automatic write_storms();
    int lowest;
    int group;
    step("group write streams against a saturated bank and its sweep, every bank");
    void'(register_write(ADDRESS_HYSTERESIS, 15));
    wait_ports_idle();
    for (int p = 0; p < 4; p++)
      hot_percent[p] = 0;
    background[0] = 0;
    for (int bank = 0; bank < 8; bank++) begin
      lowest = local_at(bank, cycle + 40);
      if (lowest > 440)
        lowest = 0;
      background_local_lo = lowest;
      background_local_hi = lowest + 40;
      for (int p = 1; p < 4; p++) begin
        background_bank[p] = bank;
        background[p] = 1;
      end
      for (int i = 0; i < 120; i++) begin
        group = group_of(bank, lowest + $urandom_range(40));
        if ($urandom_range(9) < 7)
          void'(group_write(group, $urandom_range(1), $urandom));
        else
          void'(group_read(group, $urandom_range(2)));
      end
      wait_port_idle(0);
      for (int i = 0; i <= 40; i++)
        void'(group_read(group_of(bank, lowest + i), i % 2));
      wait_port_idle(0);
    end
    traffic(0);
    wait_ports_idle();
    writes_at_visits();
    void'(register_write(ADDRESS_HYSTERESIS, 1));
    background_local_lo = 256;
    background_local_hi = 511;
    for (int p = 0; p < 4; p++)
      background_bank[p] = -1;
  endtask

  // A group write in the slot right before its group's visit must reach the visit's decision and its
  // write-back. In every bank 32 groups two visits apart, each with eight destinations in its upper
  // half so that its visit writes a hysteresis count back, get one write of a new lower half each, from
  // 28 cycles before the expected visit to 3 after it. The expected visits come from the markers, which
  // leave an unstated number of cycles after their visits, so the range is wide. The written half must
  // survive the visit's write-back.
  task automatic writes_at_visits();
    localparam int GROUPS = 32;
    localparam int EARLIEST = -28;
    int     group [8][GROUPS];
    int     value [8][GROUPS];
    int     tag [8][GROUPS];
    longint visit [8][GROUPS];
    int     first;
    int     next;
    bit     clash;
    longint start;
    int     order [$];
    string  line;
    step("a group write in each of the slots before its group's visit, every bank");
    start = cycle + 1200;
    for (int bank = 0; bank < 8; bank++) begin
      first = local_at(bank, start);
      clash = 1;
      while (clash) begin
        clash = 0;
        for (int j = 0; j < GROUPS && !clash; j++) begin
          next = group_of(bank, (first + 2 * j) % 512);
          if (next / 8 == 511 || model.group_open(next) > 0 || model.current_mode(next) != MODE_INGRESS ||
              model.track(next).forced.latest() != 0) begin
            clash = 1;
            first = (next / 8 + 1) % 512;
          end
        end
      end
      for (int j = 0; j < GROUPS; j++) begin
        group[bank][j] = group_of(bank, (first + 2 * j) % 512);
        value[bank][j] = 1 << $urandom_range(15);
        if (value[bank][j] == model.destinations_of(group[bank][j]) % 65536)
          value[bank][j] = (value[bank][j] == 1) ? 2 : 1;
        void'(group_write(group[bank][j], 1, 16'h00ff));
        visit[bank][j] = next_visit(group[bank][j], start);
        order.push_back(GROUPS * bank + j);
      end
    end
    wait_port_idle(0);
    if (cycle > start - 100)
      bench_fail($sformatf("destination writes took until cycle %0d, the first visit can come at %0d", cycle, start));

    // A write leaves port 0 two edges after its planned transfer when the port is free.
    order.sort() with (visit[item / GROUPS][item % GROUPS] + item % GROUPS);
    foreach (order[k]) begin
      int bank = order[k] / GROUPS;
      int j = order[k] % GROUPS;
      tag[bank][j] = group_write(group[bank][j], 0, value[bank][j], visit[bank][j] + EARLIEST + j - 2);
    end
    wait_port_idle(0);
    for (int bank = 0; bank < 8; bank++) begin
      line = $sformatf("bank %0d: write slots from the expected visits:", bank);
      for (int j = 0; j < GROUPS; j++)
        line = {line, $sformatf(" %0d", slot_of(tag[bank][j]) - visit[bank][j])};
      $display("%s", line);
    end

    // Back below FANOUT_THRESHOLD, so that no migration follows
    for (int bank = 0; bank < 8; bank++)
      for (int j = 0; j < GROUPS; j++) begin
        void'(group_read(group[bank][j], 0));
        void'(group_write(group[bank][j], 1, 0));
      end
    wait_port_idle(0);
  endtask

  // One group of every bank migrates 16 times, forced between fabric and egress, so its epoch reaches 8
  // and wraps from 15 to 0, and its marker sequence reaches 16. Each group is the next plain one that
  // its sweep visits, and its next forced write follows its group read, so that every visit starts a
  // migration. The group read after each mode change must give the new mode and the epoch counted here.
  task automatic epoch_wrap();
    localparam int FLIPS = 16;
    int group [8];
    int first [8];
    int flips [8];
    int tag [8];
    int local_index;
    int epoch;
    int finished;
    longint deadline;
    step("16 migrations of one group in every bank, through epoch 8 and back to 0");
    marker_ready_percent = 100;
    mode_ready_percent = 100;
    ack_percent = 100;
    ack_order = 0;
    ack_delay_max = 20;
    bad_ack_percent = 0;
    hot_groups.delete();
    for (int bank = 0; bank < 8; bank++) begin
      local_index = local_at(bank, cycle + 300);
      while (local_index == 511 || !model.plain(group_of(bank, local_index)) ||
             model.track(group_of(bank, local_index)).base_epoch != 0)
        local_index = (local_index + 1) % 512;
      group[bank] = group_of(bank, local_index);
      set_destinations(group[bank], 32'h0000_0003 << (3 * bank));
      void'(group_write(group[bank], 2, 2));
      first[bank] = modes_changed(group[bank]);
      flips[bank] = 0;
      tag[bank] = -1;
      hot_groups.push_back(group[bank]);
    end
    for (int p = 0; p < 4; p++) begin
      hot_percent[p] = 60;
      valid_percent[p] = 10;
    end
    traffic(1);

    finished = 0;
    deadline = cycle + (FLIPS + 2) * window_cycles;
    while (finished < 8 && cycle < deadline) begin
      @(negedge clk);
      for (int bank = 0; bank < 8; bank++) begin
        if (tag[bank] >= 0 && answer_of.exists(tag[bank])) begin
          epoch = answer_of[tag[bank]][19:16];
          if (answer_of[tag[bank]][21:20] != model.current_mode(group[bank]) || epoch != flips[bank] % 16)
            bench_fail($sformatf("group %0d after migration %0d: mode %0d epoch %0d, expected mode %0d epoch %0d",
                                 group[bank], flips[bank], answer_of[tag[bank]][21:20], epoch,
                                 model.current_mode(group[bank]), flips[bank] % 16));
          tag[bank] = -1;
          if (flips[bank] == FLIPS)
            finished++;
          else
            void'(group_write(group[bank], 2, (model.current_mode(group[bank]) == MODE_FABRIC) ? 3 : 2));
        end
        else if (tag[bank] < 0 && flips[bank] < FLIPS && modes_changed(group[bank]) - first[bank] > flips[bank]) begin
          flips[bank]++;
          tag[bank] = group_read(group[bank], 2);
        end
      end
    end
    if (finished < 8)
      for (int bank = 0; bank < 8; bank++)
        if (flips[bank] < FLIPS || tag[bank] >= 0)
          bench_fail($sformatf("group %0d: %0d of %0d migrations by cycle %0d", group[bank], flips[bank], FLIPS, cycle));
    traffic(0);
    hot_groups.delete();
    wait_ports_idle();
  endtask

  // CONFIGURATION
  task automatic test_config();
    int values [8];
    int group;
    int load_group;

    reset_block(10);
    for (int p = 1; p < 4; p++)
      background[p] = 1;

    step("every register written and read back");
    values[0] = $urandom_range(32);
    values[1] = $urandom_range(20'hfffff);
    values[2] = $urandom_range(20'hfffff);
    values[3] = $urandom_range(255);
    values[4] = $urandom_range(15, 1);
    values[5] = $urandom_range(20, 12);
    values[6] = $urandom_range(7);
    values[7] = $urandom_range(20'hfffff, 20000);
    for (int address = 0; address < 8; address++) begin
      void'(register_write(address, values[address]));
      void'(register_read(address));
    end
    for (int address = 0; address < 8; address++)
      void'(register_read(address));

    step("range errors leave the register alone");
    void'(register_write(ADDRESS_FANOUT_THRESHOLD, 33));
    void'(register_write(ADDRESS_FANOUT_THRESHOLD, 63));
    void'(register_write(ADDRESS_HYSTERESIS, 0));
    void'(register_write(ADDRESS_WINDOW_LOG2, 11));
    void'(register_write(ADDRESS_WINDOW_LOG2, 21));
    void'(register_write(ADDRESS_WINDOW_LOG2, 0));
    void'(register_write(ADDRESS_WINDOW_LOG2, 31));
    for (int address = 8; address < 32; address += 7) begin
      void'(register_write(address, 1));
      void'(register_read(address));
    end
    void'(register_write(31, 0));
    void'(register_read(31));
    for (int address = 0; address < 8; address++)
      void'(register_read(address));

    wide_register_writes(0);

    step("group writes and reads");
    for (int i = 0; i < 24; i++) begin
      group = $urandom_range(4095);
      void'(group_write(group, 0, $urandom));
      void'(group_write(group, 1, $urandom));
      void'(group_write(group, 2, $urandom_range(3)));
      void'(group_write(group, 3, $urandom));
      for (int field = 0; field < 4; field++)
        void'(group_read(group, field));
      void'(group_write(group, 2, 0));
    end

    step("errors on ports 1 to 3 and reserved operations");
    for (int p = 0; p < 4; p++)
      for (int op = (p == 0) ? 5 : 1; op < 8; op++)
        void'(send(p, op, $urandom_range(4095), $urandom));
    wait_port_idle(0);
    traffic(0);
    wait_ports_idle();

    step("the load index follows a filter change through the decision");
    start_fast(1, 8);
    void'(register_write(ADDRESS_PACKET_THRESHOLD, 0));
    void'(register_write(ADDRESS_LOAD_THRESHOLD, 100));
    load_style = 1;
    load_group = group_of(4, 33);
    set_destinations(load_group, 32'h0000_00ff);
    model.set_hint(load_group, 1 << MODE_FABRIC);
    add_burst(load_group, cycle, cycle + 1000000);
    for (int p = 1; p < 4; p++)
      valid_percent[p] = 5;
    wait_port_idle(0);
    wait_quiet_over();
    wait_modes(load_group, 1, 9000);
    expect_mode(load_group, MODE_FABRIC);

    // Four pulsed links give an index of about 136 at shift 1, 77 at shift 3 and 67 at shift 5.
    model.set_hint(load_group, 1 << MODE_EGRESS);
    void'(register_write(ADDRESS_LOAD_SHIFT, 1));
    wait_modes(load_group, 2, 9000);
    expect_mode(load_group, MODE_EGRESS);
    model.set_hint(load_group, 1 << MODE_FABRIC);
    void'(register_write(ADDRESS_LOAD_SHIFT, 5));
    wait_modes(load_group, 3, 9000);
    expect_mode(load_group, MODE_FABRIC);
    burst_group.delete();
    burst_from.delete();
    burst_to.delete();
    model.set_hint(load_group, (1 << MODE_FABRIC) | (1 << MODE_EGRESS));
    for (int p = 1; p < 4; p++)
      valid_percent[p] = 100;
    wait_ports_idle();

    calibrate_sweep();
    count_decisions();
    load_decisions();
  endtask

  // Data bits above a register's width are ignored and the rest is range checked. Values whose low bits
  // are in range at the three registers with a range change the thresholds and the window, so they are
  // written only in the register_bits run, where nothing follows them.
  task automatic wide_register_writes(bit low_bits_in_range);
    step("register data with bits above the register's width");
    void'(register_write(ADDRESS_LOAD_THRESHOLD, {12'($urandom | 1), 8'd77}));
    void'(register_write(ADDRESS_LOAD_SHIFT, {17'($urandom | 1), 3'd5}));
    void'(register_write(ADDRESS_FANOUT_THRESHOLD, {14'($urandom | 1), 6'd40}));
    void'(register_write(ADDRESS_HYSTERESIS, {16'($urandom | 1), 4'd0}));
    void'(register_write(ADDRESS_WINDOW_LOG2, {15'($urandom | 1), 5'd25}));
    if (low_bits_in_range) begin
      void'(register_write(ADDRESS_FANOUT_THRESHOLD, {14'($urandom | 1), 6'd5}));
      void'(register_write(ADDRESS_HYSTERESIS, {16'($urandom | 1), 4'd2}));
      void'(register_write(ADDRESS_WINDOW_LOG2, {15'($urandom | 1), 5'd13}));
    end
    for (int address = 0; address < 8; address++)
      void'(register_read(address));
    wait_port_idle(0);
  endtask

  task automatic test_register_bits();
    reset_block(10);
    wide_register_writes(1);
  endtask

  // Two groups in every bank and counter macro get exactly PACKET_THRESHOLD and one more lookups
  // between two visits. The visit after judges the first egress and the second fabric.
  task automatic count_decisions();
    localparam int LIMIT = 11;
    int     at_group [32];
    int     over_group [32];
    longint from [32];
    longint due [32];
    int     order [$];
    int     next;
    int     port;
    int     started [32];
    step("decisions on exact packet counts in every bank and counter macro");
    void'(register_write(ADDRESS_PACKET_THRESHOLD, LIMIT));
    void'(register_write(ADDRESS_BYTE_THRESHOLD, 20'hfffff));
    void'(register_write(ADDRESS_LOAD_THRESHOLD, 255));
    for (int i = 0; i < 32; i++) begin
      at_group[i] = group_of(i % 8, 128 * (i / 8) + 70 + 2 * (i % 8));
      over_group[i] = at_group[i] + 8;
      set_destinations(at_group[i], 32'h0000_ff00);
      set_destinations(over_group[i], 32'h00ff_0000);
      model.set_hint(at_group[i], 1 << MODE_EGRESS);
      model.set_hint(over_group[i], 1 << MODE_EGRESS);
    end
    for (int i = 0; i < 32; i++) begin
      wait_modes(at_group[i], 1, 9000);
      wait_modes(over_group[i], 1, 9000);
    end
    wait_ports_idle();

    // Lookups go out in the order of their windows, so that no port queue waits behind a later one.
    for (int i = 0; i < 32; i++) begin
      from[i] = next_visit(over_group[i], cycle + 200);
      if (next_visit(at_group[i], cycle + 200) > from[i])
        from[i] = next_visit(at_group[i], cycle + 200);
      from[i] += 100;
      due[i] = next_visit(over_group[i], from[i]);
      order.push_back(i);
      started[i] = modes_started(at_group[i]);
      model.set_hint(over_group[i], 1 << MODE_FABRIC);
    end
    order.sort() with (from[item]);
    port = 0;
    foreach (order[k]) begin
      next = order[k];
      for (int n = 0; n < LIMIT + 1; n++) begin
        void'(lookup(port, over_group[next], from[next]));
        port = (port + 1) % 4;
        if (n < LIMIT) begin
          void'(lookup(port, at_group[next], from[next]));
          port = (port + 1) % 4;
        end
      end
    end
    for (int i = 0; i < 32; i++) begin
      wait_markers(over_group[i], 2, 9000);
      if (marker_time_of[over_group[i]] < due[i] || marker_time_of[over_group[i]] > due[i] + 200)
        bench_fail($sformatf("group %0d: fabric migration's marker at cycle %0d, its visit is due at %0d",
                             over_group[i], marker_time_of[over_group[i]], due[i]));
    end
    foreach (due[i])
      while (cycle < due[i] + 300)
        @(negedge clk);
    for (int i = 0; i < 32; i++) begin
      if (modes_started(at_group[i]) != started[i])
        bench_fail($sformatf("group %0d migrated on exactly PACKET_THRESHOLD packets", at_group[i]));
      model.set_hint(over_group[i], (1 << MODE_FABRIC) | (1 << MODE_EGRESS));
    end
    wait_migrations_done(9000);
  endtask

  // The fabric load changes every 256 cycles. Its largest link moves round the links, and a fresh
  // group visited in each step is judged with LOAD_THRESHOLD at the index or one above it.
  task automatic load_decisions();
    longint start;
    int     group [16];
    int     largest;
    int     previous;
    int     threshold [16];
    int     local_index;
    int     bank;
    step("decisions on the load index with the largest link moving");
    void'(register_write(ADDRESS_PACKET_THRESHOLD, 0));
    void'(register_write(ADDRESS_LOAD_SHIFT, 1));
    wait_ports_idle();
    start = cycle + 4 * 4096 / 8;
    for (int step_index = 0; step_index < 16; step_index++) begin
      bank = step_index % 8;
      local_index = local_at(bank, start + 256 * step_index + 150);
      while (model.group_open(group_of(bank, local_index)) > 0 || model.current_mode(group_of(bank, local_index)) != MODE_INGRESS ||
             local_index == 511)
        local_index = (local_index + 1) % 512;
      group[step_index] = group_of(bank, local_index);
      set_destinations(group[step_index], 32'h0f0f_0000);
      void'(lookup(1 + step_index % 3, group[step_index], start + 256 * step_index - 600));
    end
    for (int link = 0; link < 16; link++)
      load_pattern[link] = 8'd0;
    load_style = 3;
    for (int step_index = 0; step_index < 16; step_index++) begin
      while (cycle < start + 256 * step_index - 24)
        @(negedge clk);
      largest = $urandom_range(1) ? $urandom_range(127, 65) : $urandom_range(255, 193);
      previous = load_pattern[(step_index * 7) % 16];
      for (int link = 0; link < 16; link++)
        load_pattern[link] = $urandom_range(1) ? $urandom_range(largest - 1, largest - 64) : $urandom_range(largest - 1);
      load_pattern[(step_index * 7) % 16] = largest;
      // A steady load x settles at an index of x - 1 when it rose to x, and at x when it fell.
      threshold[step_index] = ((previous >= largest) ? largest : largest - 1) + step_index % 2;
      model.set_hint(group[step_index], (step_index % 2) ? (1 << MODE_FABRIC) : (1 << MODE_EGRESS));
      void'(register_write(ADDRESS_LOAD_THRESHOLD, threshold[step_index]));
    end
    while (cycle < start + 256 * 16)
      @(negedge clk);
    load_style = 0;
    for (int step_index = 0; step_index < 16; step_index++)
      wait_modes(group[step_index], 1, 4000);
    for (int step_index = 0; step_index < 16; step_index++)
      model.set_hint(group[step_index], (1 << MODE_FABRIC) | (1 << MODE_EGRESS));
  endtask

  // DESIGN REVIEW CASES
  task automatic test_review();
    int group;
    int flip_groups [$];
    int update_groups [$];
    int pair [2];
    int sweep_groups [4];
    longint first_marker [4];
    longint start_cycle;
    longint start_count;
    real rate;
    int window_groups [$];
    int count_groups [$];
    longint window_write;
    int broadcast_groups [$];
    int threshold;
    longint last_ack;
    int empty_group;

    start_fast(1);
    background_local_lo = 256;
    background_local_hi = 511;

    step("back-to-back group writes to one group, read back, with lookups of it on ports 1 to 3");
    for (int bank = 0; bank < 8; bank++) begin
      group = group_of(bank, 5);
      add_burst(group, cycle, cycle + 60);
      void'(group_write(group, 0, $urandom));
      void'(group_write(group, 1, $urandom));
      void'(group_write(group, 0, $urandom));
      void'(group_write(group, 2, 0));
      void'(group_write(group, 1, $urandom));
      void'(group_read(group, 0));
      void'(group_read(group, 1));
      void'(group_read(group, 2));
    end

    step("every register written and read back, then the run's settings again");
    for (int address = 0; address < 8; address++) begin
      void'(register_write(address, (address == ADDRESS_WINDOW_LOG2) ? 20 : REGISTER_RESET[address] ^ 1));
      void'(register_read(address));
    end
    for (int address = 0; address < 8; address++)
      void'(register_write(address, REGISTER_RESET[address]));
    void'(register_write(ADDRESS_QUIET_PERIOD, quiet_cycles));
    void'(register_write(ADDRESS_WINDOW_LOG2, 12));
    void'(register_write(ADDRESS_HYSTERESIS, 1));
    wait_ports_idle();
    wait_quiet_over();

    step("sweep visit in the cycles around a flip: the last acknowledgment near the next visit");
    for (int i = 0; i < 24; i++) begin
      group = group_of(i % 8, 40 + i);
      set_destinations(group, (32'h1 << i) | (32'h1 << ((i + 5) % 32)));
      hold_group[group] = 1;
      void'(group_write(group, 2, 3));
      flip_groups.push_back(group);
    end

    step("state updates a cycle apart: a group write near the acknowledgment that flips the group");
    for (int i = 0; i < 20; i++) begin
      group = group_of(i % 8, 80 + i);
      set_destinations(group, 32'h0000_000e);
      hold_group[group] = 1;
      void'(group_write(group, 2, 2));
      update_groups.push_back(group);
    end

    step("both destinations of a pair acknowledged on consecutive cycles");
    pair[0] = group_of(7, 60);
    pair[1] = group_of(7, 61);
    foreach (pair[i]) begin
      set_destinations(pair[i], 32'hffff_ffff);
      hold_group[pair[i]] = 1;
      void'(group_write(pair[i], 2, 2));
    end

    foreach (update_groups[i]) begin
      wait_markers(update_groups[i], 1, 9000);
      last_ack = cycle + 24;
      queue_ack(held_acks[update_groups[i]][0], last_ack - 6);
      queue_ack(held_acks[update_groups[i]][1], last_ack - 3);
      queue_ack(held_acks[update_groups[i]][2], last_ack);
      held_acks.delete(update_groups[i]);
      hold_group.delete(update_groups[i]);
      add_burst(update_groups[i], last_ack - 8, last_ack + 40);
      if (i % 2 == 0)
        void'(group_write(update_groups[i], 0, 16'h00f0, last_ack + i - 8));
      else
        void'(group_write(update_groups[i], 2, 2, last_ack + i - 8));
      wait_cycles(60);
      void'(group_read(update_groups[i], 0));
      void'(group_read(update_groups[i], 2));
    end

    foreach (flip_groups[i]) begin
      wait_markers(flip_groups[i], 1, 9000);
      if (i < 8)
        note_visit(flip_groups[i]);
      last_ack = marker_time_of[flip_groups[i]] + 4096 - 24 + 2 * i;
      queue_ack(held_acks[flip_groups[i]][0], marker_time_of[flip_groups[i]] + 100);
      queue_ack(held_acks[flip_groups[i]][1], last_ack);
      held_acks.delete(flip_groups[i]);
      hold_group.delete(flip_groups[i]);
      add_burst(flip_groups[i], last_ack - 4, last_ack + 40);
    end

    foreach (pair[i])
      wait_markers(pair[i], 1, 9000);
    for (int d = 0; d < 32; d++) begin
      queue_ack(held_acks[pair[0]][d], cycle + 4 + 2 * d);
      queue_ack(held_acks[pair[1]][d], cycle + 5 + 2 * d);
    end
    foreach (pair[i]) begin
      held_acks.delete(pair[i]);
      hold_group.delete(pair[i]);
    end
    foreach (pair[i])
      wait_modes(pair[i], 1, 2000);
    foreach (flip_groups[i])
      wait_modes(flip_groups[i], 1, 9000);
    wait_cycles(200);
    foreach (flip_groups[i]) begin
      void'(group_read(flip_groups[i], 2));
      expect_mode(flip_groups[i], MODE_EGRESS);
    end
    foreach (update_groups[i])
      expect_mode(update_groups[i], MODE_FABRIC);

    step("empty destination set, its marker held back");
    empty_group = group_of(2, 70);
    marker_ready_percent = 0;
    void'(group_write(empty_group, 2, 3));
    wait_cycles(4096 + 300);
    marker_ready_percent = 100;
    wait_modes(empty_group, 1, 9000);
    expect_mode(empty_group, MODE_EGRESS);

    step("sweep share at the shortest window with one bank saturated, and the bubble count");
    for (int p = 0; p < 4; p++)
      background_bank[p] = 6;
    traffic(1);
    foreach (sweep_groups[i]) begin
      sweep_groups[i] = group_of(6, 10 + 120 * i);
      set_destinations(sweep_groups[i], 32'h0000_0001);
      void'(group_write(sweep_groups[i], 2, 2));
    end
    foreach (sweep_groups[i]) begin
      wait_modes(sweep_groups[i], 1, 9000);
      first_marker[i] = marker_time_of[sweep_groups[i]];
      void'(group_write(sweep_groups[i], 2, 3));
    end
    start_cycle = cycle;
    start_count = lookups_accepted;
    wait_cycles(4096);
    rate = real'(lookups_accepted - start_count) / real'(cycle - start_cycle);
    $display("bank 6 saturated at the 2^12 window: %0.3f lookups per cycle", rate);
    if (rate < 0.86)
      bench_fail($sformatf("bank 6 takes %0.3f lookups per cycle at the 2^12 window, the sweep needs only one slot in 8", rate));
    foreach (sweep_groups[i]) begin
      wait_markers(sweep_groups[i], 2, 9000);
      if (marker_time_of[sweep_groups[i]] - first_marker[i] < 4096 - 48 ||
          marker_time_of[sweep_groups[i]] - first_marker[i] > 4096 + 48)
        bench_fail($sformatf("group %0d visited again after %0d cycles under saturation, the window is 4096",
                             sweep_groups[i], marker_time_of[sweep_groups[i]] - first_marker[i]));
    end
    traffic(0);
    wait_ports_idle();
    wait_migrations_done(9000);

    step("window change mid-pass: the following pass only clears");
    void'(register_write(ADDRESS_HYSTERESIS, 15));
    for (int i = 0; i < 16; i++) begin
      group = group_of(i % 8, 100 + i);
      set_destinations(group, 32'h0000_00ff);
      model.set_hint(group, 1 << MODE_EGRESS);
      window_groups.push_back(group);
    end
    void'(register_write(ADDRESS_PACKET_THRESHOLD, 4096));
    wait_ports_idle();
    wait_cycles(1000 + $urandom_range(2000));
    void'(register_write(ADDRESS_WINDOW_LOG2, 13));
    void'(register_write(ADDRESS_HYSTERESIS, 1));
    window_write = cycle;
    long_counts(window_write, count_groups);
    foreach (window_groups[i])
      wait_modes(window_groups[i], 1, 20000);
    foreach (count_groups[i])
      wait_modes(count_groups[i], 1, 20000);
    foreach (window_groups[i])
      if (marker_time_of[window_groups[i]] < window_write + 8192)
        bench_fail($sformatf("group %0d migrated %0d cycles after the window write, inside the clearing pass",
                             window_groups[i], marker_time_of[window_groups[i]] - window_write));
    foreach (count_groups[i]) begin
      expect_mode(count_groups[i], MODE_FABRIC);
      model.set_hint(count_groups[i], (1 << MODE_FABRIC) | (1 << MODE_EGRESS));
    end
    void'(register_write(ADDRESS_PACKET_THRESHOLD, REGISTER_RESET[ADDRESS_PACKET_THRESHOLD]));
    void'(register_write(ADDRESS_WINDOW_LOG2, 12));
    wait_ports_idle();
    wait_cycles(4200);

    rob_markers();

    step("register broadcasts next to slot requests of a saturated bank");
    for (int p = 1; p < 4; p++)
      background_bank[p] = 5;
    for (int p = 1; p < 4; p++)
      background[p] = 1;
    for (int i = 0; i < 16; i++) begin
      group = group_of(5, 140 + i);
      set_destinations(group, 32'h0000_00ff);
      model.set_hint(group, 1 << MODE_EGRESS);
      broadcast_groups.push_back(group);
    end
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 24; i++) begin
        void'(group_write(broadcast_groups[$urandom_range(15)], 1, 0));
        threshold = (round % 2 == 0) ? $urandom_range(7) : $urandom_range(32, 8);
        void'(register_write(ADDRESS_FANOUT_THRESHOLD, threshold));
      end
      void'(register_write(ADDRESS_FANOUT_THRESHOLD, (round % 2 == 0) ? 0 : 32));
      wait_port_idle(0);
      wait_cycles(4096 + 300);
      wait_migrations_done(3000);
      foreach (broadcast_groups[i])
        expect_mode(broadcast_groups[i], (round % 2 == 0) ? MODE_EGRESS : MODE_INGRESS);
    end
    traffic(0);
    wait_ports_idle();

    broadcast_bubbles();
  endtask

  // Issue slot of an answered request. An answer leaves its port 8 edges after its slot when no older
  // answer of the port holds it back.
  function automatic longint slot_of(int tag);
    return answered_at[tag] - 8;
  endfunction

  // Every bank's empty slot is displaced by a register broadcast in the cycle in which it would be
  // granted. At WINDOW_LOG2 = 20 no visit falls due for 2,048 cycles, so a group write is the bank's
  // only slot request. A round sends group writes to four banks and then register writes in every slot
  // until all four empty slots are due. A waiting lookup for each bank must issue in the second slot
  // after the stream, and the stream's last write must act in every bank: FANOUT_THRESHOLD 0 makes a
  // probe group with one destination want egress, and WINDOW_LOG2 12 ends the 2^20 clearing pass.
  task automatic broadcast_bubbles();
    localparam int AHEAD = 6;
    int     probe [8];
    int     probe_ahead [8];
    int     traffic_group [8];
    int     delay [8];
    int     banks [2][4] = '{'{4, 5, 6, 7}, '{0, 1, 2, 3}};
    int     tag;
    int     tags [$];
    int     write_tag [4];
    int     stream_tag [$];
    int     trailing_tag;
    int     waiting_tag [4][$];
    int     fill_tag [4][$];
    int     first_local;
    int     length;
    longint start;
    longint stream_end;
    longint window_edge;
    longint gaps [$];
    bit     used [longint];

    step("register broadcasts in the slot of every bank's displaced empty slot");
    for (int p = 0; p < 4; p++)
      valid_percent[p] = 100;
    wait_migrations_done(9000);
    tag = register_write(ADDRESS_WINDOW_LOG2, 20);
    void'(register_write(ADDRESS_FANOUT_THRESHOLD, 32));
    wait_answer(tag);
    for (int bank = 0; bank < 8; bank++) begin
      first_local = local_at(bank, slot_of(tag));
      probe[bank] = -1;
      for (int n = AHEAD; n < 200 && probe[bank] < 0; n++)
        if ((first_local + n) % 512 != 511 && model.plain(group_of(bank, (first_local + n) % 512))) begin
          probe[bank] = group_of(bank, (first_local + n) % 512);
          probe_ahead[bank] = n;
        end
      if (probe[bank] < 0) begin
        bench_fail($sformatf("bank %0d: no untouched group near the sweep pointer", bank));
        return;
      end
      traffic_group[bank] = group_of(bank, (probe[bank] / 8 + 200) % 511);
    end
    wait_ports_idle();
    wait_cycles(40);

    // Delay from a group write's slot to its empty slot, in each bank
    for (int bank = 0; bank < 8; bank++) begin
      start = cycle + 4;
      tags.delete();
      used.delete();
      gaps.delete();
      for (int n = 0; n < 20; n++)
        tags.push_back(send(1, OP_LOOKUP, traffic_group[bank], 64, start - 1));
      tag = group_write(probe[bank], 1, 0, start + 1);
      wait_ports_idle();
      if (slot_of(tags[0]) != sent_at[tags[0]] + 1)
        bench_fail($sformatf("bank %0d: a lookup at an idle bank issued in slot %0d, its transfer was at %0d",
                             bank, slot_of(tags[0]), sent_at[tags[0]]));
      foreach (tags[n])
        used[slot_of(tags[n])] = 1;
      for (longint slot = slot_of(tags[0]); slot <= slot_of(tags[19]); slot++)
        if (!used.exists(slot))
          gaps.push_back(slot);
      if (gaps.size() != 2 || gaps[0] != slot_of(tag)) begin
        bench_fail($sformatf("bank %0d: %0d slots without a lookup of port 1, expected the group write's (%0d) and one empty slot",
                             bank, gaps.size(), slot_of(tag)));
        delay[bank] = 0;
      end
      else
        delay[bank] = gaps[1] - gaps[0];
    end
    $display("empty slot after its group write's slot, banks 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
             delay[0], delay[1], delay[2], delay[3], delay[4], delay[5], delay[6], delay[7]);

    foreach (banks[round]) begin
      start = cycle + 4;
      length = 0;
      for (int i = 0; i < 4; i++) begin
        if (i + delay[banks[round][i]] < 4)
          bench_fail($sformatf("bank %0d: the empty slot comes %0d slots after its group write, before the stream can start",
                               banks[round][i], delay[banks[round][i]]));
        if (i + delay[banks[round][i]] - 3 > length)
          length = i + delay[banks[round][i]] - 3;
      end

      // Group writes in slots start + 1 to start + 4, register writes from start + 5 to the stream's end
      for (int i = 0; i < 4; i++)
        if (round == 0)
          write_tag[i] = group_write(probe[banks[round][i]], 0, 16'h0001, start - 1);
        else
          write_tag[i] = group_write(probe[banks[round][i]], 2, 3, start - 1);
      stream_tag.delete();
      for (int j = 0; j < length; j++)
        if (round == 0)
          stream_tag.push_back(send(0, OP_REGISTER_WRITE, $urandom_range(4095),
                                    (ADDRESS_FANOUT_THRESHOLD << 20) | ((j == length - 1) ? 0 : 32), start - 1));
        else
          stream_tag.push_back(send(0, OP_REGISTER_WRITE, $urandom_range(4095),
                                    (ADDRESS_WINDOW_LOG2 << 20) | ((j == length - 1) ? 12 : 20), start - 1));
      trailing_tag = send(0, OP_LOOKUP, traffic_group[banks[round][0]], 64, start - 1);

      // Lookups fill each bank's slots from its group write to the stream, because the bank counts
      // any slot without a request as the arrival of an empty slot that it asked for.
      for (int q = 1; q < 4; q++) begin
        fill_tag[q].delete();
        for (int n = q - 1; n < 3; n++)
          fill_tag[q].push_back(send(q, OP_LOOKUP, traffic_group[banks[round][q - 1]], 64, start + q - 1));
        waiting_tag[q].delete();
        for (int n = 0; n < 4; n++)
          waiting_tag[q].push_back(send(q, OP_LOOKUP, traffic_group[banks[round][q]], 64, start + 4));
      end
      if (round == 0)
        for (int i = 0; i < 4; i++)
          model.set_hint(probe[banks[round][i]], 1 << MODE_EGRESS);
      wait_ports_idle();

      // The planned slots, the displaced slot inside the stream and the waiting lookups behind it
      stream_end = start + 4 + length;
      foreach (write_tag[i])
        if (slot_of(write_tag[i]) != start + 1 + i)
          bench_fail($sformatf("bank %0d: group write in slot %0d, planned for %0d", banks[round][i],
                               slot_of(write_tag[i]), start + 1 + i));
      for (int q = 1; q < 4; q++)
        for (int n = 0; n < fill_tag[q].size(); n++)
          if (slot_of(fill_tag[q][n]) != start + 1 + q + n)
            bench_fail($sformatf("bank %0d: filling lookup in slot %0d, planned for %0d", banks[round][q - 1],
                                 slot_of(fill_tag[q][n]), start + 1 + q + n));
      foreach (stream_tag[j])
        if (slot_of(stream_tag[j]) != start + 5 + j)
          bench_fail($sformatf("register write %0d of the stream in slot %0d, planned for %0d", j,
                               slot_of(stream_tag[j]), start + 5 + j));
      for (int i = 0; i < 4; i++) begin
        longint due = slot_of(write_tag[i]) + delay[banks[round][i]];
        if (due < start + 5 || due > stream_end)
          bench_fail($sformatf("bank %0d: empty slot due in slot %0d, outside the register writes in %0d to %0d",
                               banks[round][i], due, start + 5, stream_end));
        tag = (i == 0) ? trailing_tag : waiting_tag[i][0];
        $display("bank %0d: group write in slot %0d, empty slot due in %0d, register writes in %0d to %0d, first waiting lookup in %0d",
                 banks[round][i], slot_of(write_tag[i]), due, start + 5, stream_end, slot_of(tag));
        if (slot_of(tag) != stream_end + 2)
          bench_fail($sformatf("bank %0d: the first lookup after the register writes issued in slot %0d, expected %0d behind the displaced empty slot",
                               banks[round][i], slot_of(tag), stream_end + 2));
        if (i > 0)
          for (int n = 0; n < 4; n++)
            if (slot_of(waiting_tag[i][n]) != stream_end + 2 + n)
              bench_fail($sformatf("bank %0d: waiting lookup %0d issued in slot %0d, expected %0d", banks[round][i], n,
                                   slot_of(waiting_tag[i][n]), stream_end + 2 + n));
      end
      window_edge = stream_end;
    end

    // The probes are judged in the first pass after the clearing pass that the last write started.
    for (int bank = 0; bank < 8; bank++) begin
      longint latest = window_edge + 4096 + 8 * (probe_ahead[bank] + 1) + 300;
      while (modes_started(probe[bank]) == 0 && cycle < latest)
        @(negedge clk);
      if (modes_started(probe[bank]) == 0)
        bench_fail($sformatf("bank %0d: probe group %0d not migrated by cycle %0d, so the bank missed the %s write of the stream",
                             bank, probe[bank], latest, (bank < 4) ? "WINDOW_LOG2" : "FANOUT_THRESHOLD"));
      else if (marker_time_of[probe[bank]] < window_edge + 4096)
        bench_fail($sformatf("bank %0d: probe group %0d migrated at cycle %0d, inside the clearing pass from %0d",
                             bank, probe[bank], marker_time_of[probe[bank]], window_edge));
      else
        $display("bank %0d: probe group %0d judged %0d cycles after the last register write", bank, probe[bank],
                 marker_time_of[probe[bank]] - window_edge);
    end
    for (int bank = 0; bank < 8; bank++)
      if (modes_started(probe[bank]) > 0) begin
        wait_modes(probe[bank], 1, 3000);
        expect_mode(probe[bank], MODE_EGRESS);
      end
  endtask

  // Window packet counts past 2^12. With WINDOW_LOG2 at 13 and PACKET_THRESHOLD at 4096, one fresh
  // group in each bank gets 4097 lookups of one byte between its clearing visit and its first judged
  // visit, and must move to fabric. The groups of banks 0 to 3 are cleared near the start of the
  // clearing pass and those of banks 4 to 7 near its middle, so that four banks share the ports at a
  // time. The pass starts at the window write and visits a group every 16 cycles, from the sweep's
  // place at the write.
  function automatic void long_count_lookups(int groups [4], longint from);
    for (int n = 0; n < 4097; n++)
      for (int k = 0; k < 4; k++)
        void'(send((n + k) % 4, OP_LOOKUP, groups[k], 1, from));
  endfunction

  function automatic int long_counts_group(int bank, int ahead, longint written, ref longint cleared);
    int local_index = (local_at(bank, written) + ahead) % 512;
    while (local_index == 511 || !model.plain(group_of(bank, local_index)))
      local_index = (local_index + 1) % 512;
    cleared = written + 16 * ((local_index - local_at(bank, written) + 512) % 512 + 1);
    return group_of(bank, local_index);
  endfunction

  function automatic void long_counts(longint written, ref int groups [$]);
    int     cohort [2][4];
    longint cleared;
    longint latest [2];
    step("window packet counts past 2^12 in every bank");
    for (int half = 0; half < 2; half++) begin
      latest[half] = written;
      for (int k = 0; k < 4; k++) begin
        cohort[half][k] = long_counts_group(4 * half + k, 8 + 256 * half, written, cleared);
        if (cleared > latest[half])
          latest[half] = cleared;
        set_destinations(cohort[half][k], 32'h00ff_0000);
        model.set_hint(cohort[half][k], 1 << MODE_FABRIC);
        groups.push_back(cohort[half][k]);
      end
    end
    for (int half = 0; half < 2; half++)
      long_count_lookups(cohort[half], latest[half] + 100);
  endfunction

  // In the cycles around each group's visit, one port alternates lookups of the group with
  // lookups of a neighbouring bank that the other ports saturate, so old-mode answers of the group
  // wait in that port's reorder buffer when its marker becomes due. Each round tests one port.
  task automatic rob_markers();
    int     targets [8];
    longint visit [8];
    longint first;
    int     next;
    int     forced;
    step("markers behind old answers held in each port's reorder buffer, every bank");
    foreach (targets[bank]) begin
      targets[bank] = group_of(bank, 300 + 24 * bank);
      set_destinations(targets[bank], 32'h0000_0030);
      void'(group_write(targets[bank], 2, 2));
    end
    foreach (targets[bank]) begin
      wait_markers(targets[bank], 1, 9000);
      note_visit(targets[bank]);
    end
    foreach (targets[bank])
      wait_modes(targets[bank], 1, 9000);

    // Every fourth lookup of the port is the group's and waits behind three of the saturated bank,
    // so that each of its answers stays in the reorder buffer for about 12 cycles.
    pair_every = 4;
    traffic(1);
    for (int round = 0; round < 4; round++) begin
      forced = (round % 3 == 0) ? 3 : (round == 1) ? 1 : 2;
      foreach (targets[bank])
        void'(group_write(targets[bank], 2, forced));
      foreach (targets[bank])
        visit[bank] = next_visit(targets[bank], cycle + 80);
      for (int served = 0; served < 8; served++) begin
        next = -1;
        foreach (visit[bank])
          if (visit[bank] > 0 && (next < 0 || visit[bank] < visit[next]))
            next = bank;
        first = visit[next];
        visit[next] = 0;
        while (cycle < first - 48)
          @(negedge clk);
        for (int p = 0; p < 4; p++)
          background_bank[p] = (next + 1) % 8;
        pair_group[round] = targets[next];
        while (cycle < first + 32)
          @(negedge clk);
        pair_group[round] = -1;
        for (int p = 0; p < 4; p++)
          background_bank[p] = -1;
      end
      foreach (targets[bank])
        wait_modes(targets[bank], round + 2, 9000);
    end
    traffic(0);
    wait_ports_idle();
  endtask

  // RESET
  task automatic test_reset();
    int groups [8];
    logic [31:0] replay [$];
    int bank_of_trial;
    longint transfer_edge;
    int offset;
    int trial_group [3];

    step("reset alone: registers and groups back to their reset values");
    reset_block(10);
    for (int address = 0; address < 8; address++)
      void'(register_write(address, (address == ADDRESS_WINDOW_LOG2) ? 13 : REGISTER_RESET[address] + 1));
    for (int bank = 0; bank < 8; bank++) begin
      set_destinations(group_of(bank, 9), $urandom);
      void'(group_write(group_of(bank, 9), 2, 1 + bank % 3));
    end
    wait_ports_idle();
    reset_block(8);
    for (int address = 0; address < 8; address++)
      void'(register_read(address));
    for (int bank = 0; bank < 8; bank++)
      for (int field = 0; field < 4; field++)
        void'(group_read(group_of(bank, 9), field));
    wait_ports_idle();

    step("minimum reset in mid-traffic; requests and an acknowledgment wait through it");
    config_percent = 40;
    traffic(1);
    wait_cycles(300 + $urandom_range(50));
    queue_ack({12'd1234, 5'd1, 5'd0, 10'd0}, 0);
    @(negedge clk);
    rst_n = 1'b0;
    queue_ack({12'd1235, 5'd1, 5'd0, 10'd0}, 0);
    wait_cycles(8);
    rst_n = 1'b1;
    wait_ready();
    wait_cycles(200);
    traffic(0);
    wait_ports_idle();
    void'(group_read(1234, 3));
    void'(group_read(1235, 3));
    wait_ports_idle();

    step("reset in mid-migration; the old acknowledgments come back in the quiet period");
    void'(register_write(ADDRESS_QUIET_PERIOD, quiet_cycles));
    void'(register_write(ADDRESS_WINDOW_LOG2, 12));
    wait_ports_idle();
    wait_quiet_over();
    hold_all_acks = 1;
    for (int bank = 0; bank < 8; bank++) begin
      groups[bank] = group_of(bank, 50 + bank);
      set_destinations(groups[bank], 32'h0000_0f00 << bank);
      void'(group_write(groups[bank], 2, 2 + bank % 2));
    end
    foreach (groups[bank])
      wait_markers(groups[bank], 1, 9000);
    foreach (held_acks[g]) begin
      logic [31:0] words [$] = held_acks[g];
      foreach (words[i])
        replay.push_back(words[i]);
    end
    traffic(1);
    wait_cycles(20);
    reset_block(8);
    traffic(0);
    hold_all_acks = 0;
    held_acks.delete();
    foreach (replay[i])
      queue_ack(replay[i], cycle + i);
    wait_ports_idle();
    wait_cycles(200);
    for (int bank = 0; bank < 8; bank++)
      void'(group_read(group_of(bank, 0), 3));
    void'(register_write(ADDRESS_WINDOW_LOG2, 12));
    foreach (groups[bank]) begin
      set_destinations(groups[bank], 32'h0000_0f00 << bank);
      void'(group_write(groups[bank], 2, 2 + bank % 2));
    end
    wait_ports_idle();
    wait_quiet_over();
    foreach (groups[bank])
      wait_modes(groups[bank], 1, 9000);
    foreach (groups[bank])
      expect_mode(groups[bank], 1 + bank % 2);

    step("reset asserted in each cycle around transfers on the three migration buses");
    // The synchronizer and reset pipeline take 5 edges, so these offsets land the internal reset
    // from one cycle before the transfers to two after.
    for (int trial = 0; trial < 4; trial++) begin
      offset = trial - 6;
      foreach (trial_group[i]) begin
        trial_group[i] = group_of(i, 200 + trial);
        set_destinations(trial_group[i], 32'h0000_000f);
      end
      hold_all_acks = 1;
      marker_ready_percent = 100;
      mode_ready_percent = 0;
      void'(group_write(trial_group[0], 2, 3));
      void'(group_write(trial_group[1], 2, 3));
      wait_markers(trial_group[0], modes_started(trial_group[0]) + 1, 9000);
      wait_markers(trial_group[1], modes_started(trial_group[1]) + 1, 9000);
      release_acks(trial_group[0], cycle, 1);
      marker_ready_percent = 0;
      void'(group_write(trial_group[2], 2, 3));
      while (marker_valid !== 1'b1 || mode_valid !== 1'b1)
        @(negedge clk);
      wait_cycles(3);
      transfer_edge = cycle + 2;
      marker_ready_percent = 100;
      mode_ready_percent = 100;
      release_acks(trial_group[1], transfer_edge, 1);
      while (cycle < transfer_edge + offset - 1)
        @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(8);
      rst_n = 1'b1;
      hold_all_acks = 0;
      held_acks.delete();
      hold_group.delete();
      wait_ready();
      void'(register_write(ADDRESS_QUIET_PERIOD, quiet_cycles));
      void'(register_write(ADDRESS_WINDOW_LOG2, 12));
      wait_ports_idle();
      if (trial < 3)
        wait_quiet_over();
    end
  endtask

  // RANDOM
  task automatic test_random();
    int hysteresis = $urandom_range(3, 1);
    start_fast(hysteresis);
    for (int i = 0; i < 48; i++) begin
      hot_groups.push_back($urandom_range(4095));
      set_destinations(hot_groups[i], $urandom & $urandom);
    end
    wait_ports_idle();
    wait_quiet_over();
    for (int p = 0; p < 4; p++) begin
      hot_percent[p] = 60;
      valid_percent[p] = $urandom_range(100, 40);
    end
    config_mix = 1;
    config_percent = 80;
    ack_order = 0;
    ack_delay_max = 60;
    ack_percent = 60;
    bad_ack_percent = 25;
    ready_burst_style = $urandom_range(1);
    marker_ready_percent = $urandom_range(90, 20);
    mode_ready_percent = $urandom_range(90, 20);
    load_style = 2;
    traffic(1);
    for (int phase = 0; phase < 6; phase++) begin
      wait_cycles(4000);
      ready_burst_style = $urandom_range(1);
      marker_ready_percent = $urandom_range(100, 10);
      mode_ready_percent = $urandom_range(100, 10);
      for (int p = 0; p < 4; p++)
        valid_percent[p] = $urandom_range(100, 30);
    end
    traffic(0);
    for (int p = 0; p < 4; p++)
      valid_percent[p] = 100;
    marker_ready_percent = 100;
    mode_ready_percent = 100;
    ack_percent = 100;
    bad_ack_percent = 0;
  endtask

  // HYSTERESIS AND BYTE THRESHOLD
  // Each group follows a script of wanted modes, one per visit, set between its visits through its
  // fanout and its window bytes. Fabric gets exactly BYTE_THRESHOLD + 1 blocks of 256 bytes, and
  // egress with traffic one byte less. The status read after each visit must show the count and
  // candidate of the rules, and a migration must start at the visit at which the count reaches
  // HYSTERESIS. Bank 0 carries most groups and a saturating load on others, so its sweep writes
  // queue behind lookups.
  task automatic test_hysteresis();
    localparam int ROUNDS = 9;
    localparam int LIMIT = 3;
    localparam int BYTE_LIMIT = 40;
    string  scripts [4] = '{"EEFFIFFFE", "FFFIIEEFE", "EEEEFEFFF", "IEIEEEIIF"};
    int     members [8][$];
    longint first [8];
    int     current [int];
    int     count [int];
    int     candidate [int];
    int     started [int];
    longint started_at [int];
    int     script_of [int];
    longint event_time [$];
    int     event_bank [$];
    int     event_round [$];
    int     events [$];
    int     check_tag [$];
    int     check_group [$];
    int     check_count [$];
    int     check_candidate [$];
    int     group;
    int     bank;
    int     round;
    int     wanted;
    int     total;
    int     tag;
    longint visit;
    int     empty_group [8];
    longint empty_visit [8];

    start_fast(LIMIT);
    wait_quiet_over();
    calibrate_sweep();
    step("hysteresis counts and byte-threshold decisions, visit by visit");
    void'(register_write(ADDRESS_FANOUT_THRESHOLD, 4));
    void'(register_write(ADDRESS_PACKET_THRESHOLD, 100));
    void'(register_write(ADDRESS_LOAD_THRESHOLD, 192));
    void'(register_write(ADDRESS_BYTE_THRESHOLD, BYTE_LIMIT));

    // Range errors, which must leave HYSTERESIS alone in every bank
    void'(register_write(ADDRESS_HYSTERESIS, 0));
    void'(register_write(ADDRESS_HYSTERESIS, 16));
    wait_ports_idle();

    for (bank = 0; bank < 8; bank++) begin
      for (int k = 0; k < ((bank == 0) ? 24 : 4); k++) begin
        group = group_of(bank, 40 + k);
        members[bank].push_back(group);
        current[group] = MODE_INGRESS;
        count[group] = 0;
        candidate[group] = MODE_INGRESS;
        started[group] = 0;
        script_of[group] = (k + bank) % 4;
      end
      first[bank] = next_visit(group_of(bank, 40), cycle + 900);
      for (round = 0; round <= ROUNDS; round++) begin
        event_time.push_back((round == 0) ? first[bank] - 800 : first[bank] + 4096 * round - 3500);
        event_bank.push_back(bank);
        event_round.push_back(round);
        events.push_back(events.size());
      end
    end
    events.sort() with (event_time[item]);

    for (int p = 1; p < 4; p++) begin
      background_bank[p] = 0;
      background[p] = 1;
    end
    background_local_lo = 300;
    background_local_hi = 480;

    foreach (events[e]) begin
      bank = event_bank[events[e]];
      round = event_round[events[e]];
      while (cycle < event_time[events[e]])
        @(negedge clk);
      for (int k = 0; k < members[bank].size(); k++) begin
        group = members[bank][k];

        // Outcome of the last visit
        if (round > 0) begin
          if (modes_started(group) != started[group])
            bench_fail($sformatf("group %0d: %0d migrations started by visit %0d, the hysteresis rules give %0d",
                                 group, modes_started(group), round - 1, started[group]));
          else if (started[group] > 0 && started_at[group] == first[bank] + 8 * k + 4096 * (round - 1) &&
                   (marker_time_of[group] < started_at[group] - 16 || marker_time_of[group] > started_at[group] + 200))
            bench_fail($sformatf("group %0d: marker at cycle %0d, its migration starts at the visit near %0d",
                                 group, marker_time_of[group], started_at[group]));
          tag = group_read(group, 2);
          check_tag.push_back(tag);
          check_group.push_back(group);
          check_count.push_back(count[group]);
          check_candidate.push_back(candidate[group]);
        end
        if (round == ROUNDS)
          continue;

        // Wanted mode of the next visit
        case (scripts[script_of[group]][round])
          "I": wanted = MODE_INGRESS;
          "F": wanted = MODE_FABRIC;
          default: wanted = MODE_EGRESS;
        endcase
        void'(group_write(group, 0, (wanted == MODE_INGRESS) ? (16'h0003 << $urandom_range(14)) : (16'h00ff << $urandom_range(8))));
        total = 0;
        if (wanted == MODE_FABRIC)
          total = 256 * (BYTE_LIMIT + 1);
        else if ($urandom_range(1))
          total = 256 * (BYTE_LIMIT + 1) - 1;
        for (int n = $urandom_range(3, 1); n > 0 && total > 0; n--) begin
          int length = (n == 1) ? total : $urandom_range(total - n, 1);
          void'(send(1 + (k + n) % 3, OP_LOOKUP, group, length));
          total -= length;
        end

        // Hysteresis rules
        visit = first[bank] + 8 * k + 4096 * round;
        if (wanted == current[group])
          count[group] = 0;
        else if (wanted == candidate[group])
          count[group] = (count[group] == 15) ? 15 : count[group] + 1;
        else begin
          candidate[group] = wanted;
          count[group] = 1;
        end
        if (wanted != current[group] && count[group] >= LIMIT) begin
          started[group]++;
          started_at[group] = visit;
          current[group] = wanted;
          count[group] = 0;
        end
      end
    end
    traffic(0);
    for (int p = 0; p < 4; p++)
      background_bank[p] = -1;
    wait_ports_idle();
    foreach (check_tag[i])
      if (answer_of[check_tag[i]][7:4] != check_count[i] || answer_of[check_tag[i]][9:8] != check_candidate[i])
        bench_fail($sformatf("group %0d: status hysteresis count %0d candidate %0d, the rules give count %0d candidate %0d",
                             check_group[i], answer_of[check_tag[i]][7:4], answer_of[check_tag[i]][9:8],
                             check_count[i], check_candidate[i]));
    wait_migrations_done(9000);

    // The lookup right behind the visit must already see the new mode.
    step("empty destination sets forced over, with lookups of the group in the slots around its visit");
    for (bank = 0; bank < 8; bank++) begin
      empty_group[bank] = group_of(bank, 100 + bank);
      empty_visit[bank] = next_visit(empty_group[bank], cycle + 400);
      void'(group_write(empty_group[bank], 2, 2 + bank % 2));
      add_burst(empty_group[bank], empty_visit[bank] - 30, empty_visit[bank] + 30);
    end
    for (bank = 0; bank < 8; bank++)
      wait_modes(empty_group[bank], 1, 9000);
    for (bank = 0; bank < 8; bank++)
      expect_mode(empty_group[bank], 1 + bank % 2);
  endtask

  // LONG WINDOW
  // After a write of WINDOW_LOG2 = 16 the sweep only clears for one window and then judges at
  // 128-cycle spacing. Two forced groups in each bank show the end of the clearing pass and the
  // spacing. In the judged window, groups of bank 0 take lookups of the longest packet: one until
  // its byte count saturates, one to just past 2^37 bytes, and two to one byte either side of 2^28,
  // where bytes / 256 first exceeds the largest BYTE_THRESHOLD. The 2^37 group alternates with
  // another group of its bank, so that each of its lookups takes its count from the one before last.
  task automatic test_long_window();
    localparam int LONGEST = 33554431;
    int     next_local [8];
    int     forced [8][2];
    int     saturated;
    int     wide;
    int     other;
    int     below;
    int     at;
    int     tag;
    bit     clash;
    longint written;
    longint judged;
    longint start;

    traffic(0);
    for (int p = 0; p < 4; p++)
      background_bank[p] = -1;
    wait_ports_idle();
    start_fast(1);
    wait_quiet_over();
    calibrate_sweep();
    step("long window: the clearing pass, the visit spacing and the byte counter's top bits");
    void'(register_write(ADDRESS_PACKET_THRESHOLD, 20'hfffff));
    void'(register_write(ADDRESS_BYTE_THRESHOLD, 20'hfffff));
    void'(register_write(ADDRESS_LOAD_THRESHOLD, 255));
    wait_ports_idle();

    // Local group 511 stays out of the groups used here.
    clash = 1;
    while (clash) begin
      clash = 0;
      for (int bank = 0; bank < 8; bank++) begin
        next_local[bank] = local_at(bank, cycle + 12);
        if (next_local[bank] >= 511 - 12)
          clash = 1;
      end
      if (clash)
        wait_cycles(8);
    end
    tag = register_write(ADDRESS_WINDOW_LOG2, 16);
    wait_answer(tag);
    written = sent_at[tag];
    window_cycles = 65536;
    judged = written + 65536;

    for (int bank = 0; bank < 8; bank++)
      for (int i = 0; i < 2; i++) begin
        forced[bank][i] = group_of(bank, next_local[bank] + 4 + i);
        set_destinations(forced[bank][i], 32'h0000_0003);
        void'(group_write(forced[bank][i], 2, 2));
      end
    saturated = group_of(0, next_local[0] + 8);
    below = group_of(0, next_local[0] + 10);
    at = group_of(0, next_local[0] + 11);
    wide = group_of(0, next_local[0] + 9);
    other = group_of(0, next_local[0] + 12);
    set_destinations(saturated, 32'h0000_00ff);
    set_destinations(below, 32'h0000_ff00);
    set_destinations(at, 32'h00ff_0000);
    set_destinations(wide, 32'hff00_0000);
    model.set_hint(saturated, 1 << MODE_FABRIC);
    model.set_hint(below, 1 << MODE_EGRESS);
    model.set_hint(at, 1 << MODE_FABRIC);
    model.set_hint(wide, 1 << MODE_FABRIC);

    // Lookups after the clearing visits
    start = written + 14 * 128 + 300;
    for (int n = 0; n < 4096 + 65; n++) begin
      void'(send(1, OP_LOOKUP, wide, (n < 4096) ? LONGEST : (n == 4096) ? 4096 : 100, start));
      void'(send(2, OP_LOOKUP, other, 64, start));
    end
    for (int n = 0; n < 8; n++) begin
      void'(send(0, OP_LOOKUP, below, LONGEST, start));
      void'(send(0, OP_LOOKUP, at, LONGEST, start));
    end
    void'(send(0, OP_LOOKUP, below, 7, start));
    void'(send(0, OP_LOOKUP, at, 8, start));
    for (int n = 0; n < 32769; n++)
      void'(send(1 + n % 3, OP_LOOKUP, saturated, LONGEST, start + 9000));

    for (int bank = 0; bank < 8; bank++)
      for (int i = 0; i < 2; i++) begin
        wait_markers(forced[bank][i], 1, judged + 10 * 128 + 400 - cycle);
        if (marker_time_of[forced[bank][i]] < judged || marker_time_of[forced[bank][i]] > judged + 10 * 128 + 400)
          bench_fail($sformatf("bank %0d: forced group %0d judged at cycle %0d, %0d cycles after the window write",
                               bank, forced[bank][i], marker_time_of[forced[bank][i]],
                               marker_time_of[forced[bank][i]] - written));
      end
    for (int bank = 0; bank < 8; bank++)
      if (marker_time_of[forced[bank][1]] - marker_time_of[forced[bank][0]] < 128 - 24 ||
          marker_time_of[forced[bank][1]] - marker_time_of[forced[bank][0]] > 128 + 24)
        bench_fail($sformatf("bank %0d: neighbouring groups judged %0d cycles apart, the window of 2^16 gives 128",
                             bank, marker_time_of[forced[bank][1]] - marker_time_of[forced[bank][0]]));

    wait_modes(saturated, 1, judged + 16 * 128 - cycle);
    wait_modes(below, 1, judged + 16 * 128 - cycle);
    wait_modes(at, 1, judged + 16 * 128 - cycle);
    wait_modes(wide, 1, judged + 16 * 128 - cycle);
    expect_mode(saturated, MODE_FABRIC);
    expect_mode(below, MODE_EGRESS);
    expect_mode(at, MODE_FABRIC);
    expect_mode(wide, MODE_FABRIC);
    foreach (forced[bank])
      expect_mode(forced[bank][0], MODE_FABRIC);
    model.set_hint(saturated, (1 << MODE_FABRIC) | (1 << MODE_EGRESS));
    model.set_hint(below, (1 << MODE_FABRIC) | (1 << MODE_EGRESS));
    model.set_hint(at, (1 << MODE_FABRIC) | (1 << MODE_EGRESS));
    model.set_hint(wide, (1 << MODE_FABRIC) | (1 << MODE_EGRESS));
  endtask
