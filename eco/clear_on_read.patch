diff --git a/rtl/rps_bank.sv b/rtl/rps_bank.sv
index 687add7..f23bd37 100644
--- a/rtl/rps_bank.sv
+++ b/rtl/rps_bank.sv
@@ -286,6 +286,7 @@ module rps_bank #(
   logic [1:0]  answer_new_mode;
   logic [3:0]  answer_new_epoch;
   logic [15:0] dropped_count;
+  logic        dropped_clear;
   logic [63:0] read_word_ahead;
   logic        visit_valid;
   logic [8:0]  visit_group;
@@ -331,6 +332,7 @@ module rps_bank #(
     .answer_new_mode       (answer_new_mode),
     .answer_new_epoch      (answer_new_epoch),
     .dropped_count         (dropped_count),
+    .dropped_clear         (dropped_clear),
     .buffer_match          (buffer_match),
     .buffer_target         (buffer_target),
     .buffer_select         (buffer_select),
@@ -458,6 +460,7 @@ module rps_bank #(
     .ack_pop              (ack_pop),
     .ack_hold             (address_kind == KIND_SWEEP),
     .dropped_count        (dropped_count),
+    .dropped_clear        (dropped_clear),
     .record_read_enable   (record_read_enable),
     .record_read_address  (record_read_address),
     .record_read_data     (record_read_data),
diff --git a/rtl/rps_bank_lookup.sv b/rtl/rps_bank_lookup.sv
index 61cd173..e9ab274 100644
--- a/rtl/rps_bank_lookup.sv
+++ b/rtl/rps_bank_lookup.sv
@@ -27,6 +27,7 @@ module rps_bank_lookup #(
   input  logic [1:0]                answer_new_mode,
   input  logic [3:0]                answer_new_epoch,
   input  logic [15:0]               dropped_count,
+  output logic                      dropped_clear,
 
   // STATE BUFFER
   input  logic [BUFFER_ENTRIES-1:0] buffer_match,
@@ -303,6 +304,9 @@ module rps_bank_lookup #(
   assign write_field = read_operand[17:16];
   assign write_value = read_operand[15:0];
 
+  // A group read of field 3 takes the dropped-acknowledgment count and clears it.
+  assign dropped_clear = read_kind == KIND_GROUP_READ && write_field == 2'd3;
+
   always_comb begin
     written_destinations = base_word[39:8];
     if (write_field == 2'd0) begin
diff --git a/rtl/rps_bank_migration.sv b/rtl/rps_bank_migration.sv
index 78f4ffd..016fcef 100644
--- a/rtl/rps_bank_migration.sv
+++ b/rtl/rps_bank_migration.sv
@@ -48,6 +48,7 @@ module rps_bank_migration #(
   output logic        ack_pop,
   input  logic        ack_hold,
   output logic [15:0] dropped_count,
+  input  logic        dropped_clear,
 
   // RECORD MEMORY
   output logic        record_read_enable,
@@ -218,7 +219,10 @@ module rps_bank_migration #(
     end
     else begin
       last_clear_valid <= applied;
-      if (apply_valid && !applied && dropped_count != 16'hffff) begin
+      if (dropped_clear) begin
+        dropped_count <= {15'd0, apply_valid && !applied};
+      end
+      else if (apply_valid && !applied && dropped_count != 16'hffff) begin
         dropped_count <= dropped_count + 1'b1;
       end
     end
diff --git a/tb/rps_model.sv b/tb/rps_model.sv
index 804d65d..fea9609 100644
--- a/tb/rps_model.sv
+++ b/tb/rps_model.sv
@@ -191,6 +191,8 @@ package rps_model_pkg;
     history      registers[REGISTER_COUNT];
     int unsigned register_value[REGISTER_COUNT];
     longint      drop_times[8][$];
+    int          drops_taken_lo[8];  // drops that the bank's clearing reads have taken, as a range
+    int          drops_taken_hi[8];
     longint      clear_from[$];
     longint      clear_to[$];
     longint      quiet_lo;
@@ -227,8 +229,11 @@ package rps_model_pkg;
         registers[a] = new(REGISTER_RESET[a]);
         register_value[a] = REGISTER_RESET[a];
       end
-      foreach (drop_times[b])
+      foreach (drop_times[b]) begin
         drop_times[b].delete();
+        drops_taken_lo[b] = 0;
+        drops_taken_hi[b] = 0;
+      end
       clear_from.delete();
       clear_to.delete();
       quiet_lo = NEVER;
@@ -726,19 +731,40 @@ package rps_model_pkg;
         fail(t, $sformatf("%s: status shows no in-flight entry during the migration", label));
     endfunction
 
+    function int saturated(int count);
+      return (count < 0) ? 0 : (count > 65535) ? 65535 : count;
+    endfunction
+
+    // A read takes the drops that reached the bank before its read stage and clears the count, so
+    // its answer moves the bank's boundary in its list of drops. The boundary is known as a range,
+    // because a drop takes up to ACK_REACH cycles to reach the bank.
     function void check_drop_count(int bank, longint lo, longint hi, logic [15:0] data, string label);
       int least = 0;
       int most = 0;
+      int from;
+      int to;
       for (int i = 0; i < drop_times[bank].size(); i++) begin
         if (drop_times[bank][i] + ACK_REACH < lo)
           least++;
         if (drop_times[bank][i] <= hi)
           most++;
       end
-      if (least > 65535) least = 65535;
-      if (most > 65535) most = 65535;
-      if (data < least || data > most)
-        fail(hi + 1, $sformatf("%s: bank %0d dropped count %0d, expected %0d to %0d", label, bank, data, least, most));
+      if (least < drops_taken_lo[bank])
+        least = drops_taken_lo[bank];
+      from = drops_taken_lo[bank] + data;
+      to = (data == 16'hffff) ? most : drops_taken_hi[bank] + data;
+      if (from < least)
+        from = least;
+      if (to > most)
+        to = most;
+      if (from > to) begin
+        fail(hi + 1, $sformatf("%s: bank %0d dropped count %0d, expected %0d to %0d", label, bank, data,
+                               saturated(least - drops_taken_hi[bank]), saturated(most - drops_taken_lo[bank])));
+        from = least;
+        to = most;
+      end
+      drops_taken_lo[bank] = from;
+      drops_taken_hi[bank] = to;
     endfunction
 
     // MIGRATION MESSAGES
diff --git a/tb/rps_tb.sv b/tb/rps_tb.sv
index 3b04d59..ef20033 100644
--- a/tb/rps_tb.sv
+++ b/tb/rps_tb.sv
@@ -109,6 +109,7 @@ module rps_tb;
   logic [31:0] held_acks [int][$];
   logic [31:0] taken_acks [$];
   longint      acks_sent;
+  longint      ack_taken_at;
 
   // MIGRATION BUS READY PATTERNS
   int          marker_ready_percent;
@@ -269,6 +270,7 @@ module rps_tb;
         void'(model.acknowledgment(cycle, ack_data));
         taken_acks.push_back(ack_data);
         acks_sent++;
+        ack_taken_at = cycle;
         ack_holding = 0;
       end
 
@@ -873,6 +875,7 @@ module rps_tb;
     next_tag = 0;
     lookups_accepted = 0;
     acks_sent = 0;
+    ack_taken_at = 0;
     rst_n_last = 1'b1;
     reset_pending = 0;
     reset_fall = 0;
@@ -934,6 +937,7 @@ module rps_tb;
       "reset": test_reset();
       "random": test_random();
       "register_bits": test_register_bits();
+      "dropped_count": test_dropped_count();
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tb/rps_tb_tests.svh b/tb/rps_tb_tests.svh
index 8c2d791..8c5b819 100644
--- a/tb/rps_tb_tests.svh
+++ b/tb/rps_tb_tests.svh
@@ -1675,3 +1675,281 @@
     model.set_hint(at, (1 << MODE_FABRIC) | (1 << MODE_EGRESS));
     model.set_hint(wide, (1 << MODE_FABRIC) | (1 << MODE_EGRESS));
   endtask
+
+  // DROPPED-ACKNOWLEDGMENT COUNT
+  // The bench counts every acknowledgment that it sends to be dropped, by bank, and keeps the tags of
+  // the reads of field 3 whose answers must add up to that count.
+  int drops_sent [8];
+  int drop_tags [8][$];
+
+  function automatic logic [31:0] drop_word(int group, int sequence_number, int destination);
+    return {group[11:0], sequence_number[4:0], destination[4:0], 10'($urandom)};
+  endfunction
+
+  function automatic void bad_ack(logic [31:0] word, longint not_before);
+    queue_ack(word, not_before);
+    drops_sent[word[22:20]]++;
+  endfunction
+
+  function automatic int drop_read(int bank, longint not_before = 0);
+    int tag = send(0, OP_GROUP_READ, group_of(bank, $urandom_range(511)), {7'($urandom), 2'd3, 16'($urandom)},
+                   not_before);
+    drop_tags[bank].push_back(tag);
+    return tag;
+  endfunction
+
+  task automatic wait_acks_in();
+    while (ack_queue.size() > 0 || ack_holding)
+      @(negedge clk);
+    wait_cycles(ACK_REACH + 8);
+  endtask
+
+  // Once every acknowledgment is in, one more read of each bank, and the answers of all reads since the
+  // last check must add up to the drops sent.
+  task automatic check_drop_sums(string when);
+    int total;
+    wait_acks_in();
+    for (int bank = 0; bank < 8; bank++)
+      void'(drop_read(bank));
+    wait_ports_idle();
+    for (int bank = 0; bank < 8; bank++) begin
+      total = 0;
+      for (int i = 0; i < drop_tags[bank].size(); i++)
+        total += answer_of[drop_tags[bank][i]][15:0];
+      $display("bank %0d, %s: %0d acknowledgments sent to be dropped, %0d counted over %0d reads", bank, when,
+               drops_sent[bank], total, drop_tags[bank].size());
+      if (total != drops_sent[bank])
+        bench_fail($sformatf("bank %0d, %s: the reads of field 3 add up to %0d, the bench dropped %0d acknowledgments",
+                             bank, when, total, drops_sent[bank]));
+      drop_tags[bank].delete();
+      drops_sent[bank] = 0;
+    end
+  endtask
+
+  function automatic int count_of(int tag);
+    return answer_of[tag][15:0];
+  endfunction
+
+  task automatic test_dropped_count();
+    int          owner [8];
+    logic [31:0] marker_word;
+    logic [31:0] words [$];
+    int          first [8];
+    int          second [8];
+    int          again [8];
+    longint      start;
+
+    step("acknowledgments dropped before a reset are not counted after it");
+    reset_block(10);
+    for (int bank = 0; bank < 8; bank++)
+      for (int n = 0; n < 2; n++)
+        queue_ack(drop_word(group_of(bank, 3), 1, n), cycle + 2 * bank + n);
+    wait_acks_in();
+    start_fast(1);
+    foreach (drops_sent[bank]) begin
+      drops_sent[bank] = 0;
+      drop_tags[bank].delete();
+    end
+
+    step("acknowledgments in the quiet period, with reads among them");
+    foreach (owner[bank])
+      owner[bank] = group_of(bank, 20 + 3 * bank);
+
+    // The first marker of each owner will carry sequence 1, so these would match it after the period.
+    for (int bank = 0; bank < 8; bank++) begin
+      for (int destination = 0; destination < 3; destination++)
+        bad_ack(drop_word(owner[bank], 1, bank + 8 * destination), cycle + 4 * bank + destination);
+      bad_ack(drop_word(group_of(bank, 400), 0, 31), cycle + 4 * bank + 3);
+    end
+    for (int bank = 0; bank < 8; bank++)
+      void'(drop_read(bank, cycle + 2 + 3 * bank));
+    wait_acks_in();
+    if (ack_taken_at >= model.quiet_lo)
+      bench_fail($sformatf("the quiet-period acknowledgments went in until cycle %0d, the period may end at %0d",
+                           ack_taken_at, model.quiet_lo));
+    for (int bank = 0; bank < 8; bank++)
+      void'(drop_read(bank));
+    for (int bank = 0; bank < 8; bank++) begin
+      set_destinations(owner[bank], 32'h0000_0f0f << bank);
+      hold_group[owner[bank]] = 1;
+      void'(group_write(owner[bank], 2, 2 + bank % 2));
+    end
+    wait_ports_idle();
+
+    step("reads of field 3 back to back over the banks, between lookups and reads of other fields; reads on ports 1 to 3 and writes of field 3 are errors");
+    for (int bank = 0; bank < 8; bank++)
+      for (int n = 0; n <= bank; n++)
+        bad_ack(drop_word(group_of(bank, 401 + n), 0, n), cycle + 8 * bank + n);
+    wait_acks_in();
+    start = cycle + 4;
+    for (int p = 1; p < 4; p++)
+      for (int bank = 0; bank < 8; bank++) begin
+        void'(lookup(p, group_of(bank, $urandom_range(510)), start));
+        void'(send(p, OP_GROUP_READ, group_of((bank + p) % 8, $urandom_range(510)), {7'($urandom), 2'd3, 16'($urandom)}, start));
+      end
+    for (int bank = 0; bank < 8; bank++) begin
+      void'(send(0, OP_GROUP_READ, group_of(bank, $urandom_range(510)), {7'($urandom), 2'(bank % 3), 16'($urandom)}, start));
+      if (bank % 2 == 1)
+        void'(group_write(group_of(bank, $urandom_range(510)), 3, $urandom, start));
+      first[bank] = drop_read(bank, start);
+      if (bank % 2 == 0)
+        second[bank] = drop_read(bank, start);
+      else
+        void'(lookup(0, group_of(bank, $urandom_range(510)), start));
+    end
+    for (int bank = 0; bank < 8; bank++)
+      again[bank] = drop_read(bank, start);
+    wait_ports_idle();
+    for (int bank = 0; bank < 8; bank++) begin
+      if (count_of(first[bank]) != bank + 1)
+        bench_fail($sformatf("bank %0d: read of field 3 after %0d drops, a read of field %0d%s returned %0d", bank,
+                             bank + 1, bank % 3, (bank % 2 == 1) ? " and a write of field 3" : "", count_of(first[bank])));
+      if (bank % 2 == 0 && count_of(second[bank]) != 0)
+        bench_fail($sformatf("bank %0d: the read right behind a clearing read returned %0d", bank, count_of(second[bank])));
+      if (count_of(again[bank]) != 0)
+        bench_fail($sformatf("bank %0d: the second round of reads returned %0d", bank, count_of(again[bank])));
+    end
+    check_drop_sums("quiet period and back-to-back reads");
+
+    step("old marker sequences, unknown groups, destinations outside the set and repeats, during migrations and after");
+    foreach (owner[bank])
+      wait_markers(owner[bank], 1, 12000);
+    for (int bank = 0; bank < 8; bank++) begin
+      start = cycle + 4 + 24 * bank;
+      marker_word = marker_word_of[owner[bank]];
+      words = held_acks[owner[bank]];
+      held_acks.delete(owner[bank]);
+      hold_group.delete(owner[bank]);
+      bad_ack(drop_word(owner[bank], marker_word[19:15] - 1, words[0][14:10]), start);
+      bad_ack(drop_word(owner[bank], marker_word[19:15] ^ 5'd16, words[1][14:10]), start + 1);
+      bad_ack(drop_word(owner[bank], marker_word[19:15], bank + 4), start + 2);
+      bad_ack(drop_word(owner[bank] ^ 8, marker_word[19:15], words[0][14:10]), start + 3);
+      queue_ack(words[0], start + 4);
+      bad_ack(words[0], start + 5);
+      void'(drop_read(bank, start + 2));
+      for (int i = 1; i < words.size(); i++)
+        queue_ack(words[i], start + 5 + 2 * i);
+      bad_ack(words[1], start + 6 + 2 * words.size());
+    end
+    foreach (owner[bank])
+      wait_modes(owner[bank], 1, 3000);
+    for (int bank = 0; bank < 8; bank++) begin
+      marker_word = marker_word_of[owner[bank]];
+      bad_ack(drop_word(owner[bank], marker_word[19:15], bank + 8), cycle + bank);
+    end
+    check_drop_sums("migrations");
+
+    coincidences();
+    saturation();
+    check_drop_sums("end of run");
+
+    // The window of 2^20 written before the coincidences starts a clearing pass that outlasts the run, so
+    // no migration can start and the end of the run needs no quiet window.
+    drain_window = 0;
+  endtask
+
+  // A drop at each offset from -12 to +11 cycles around a clearing read, each followed by a second read.
+  // The bank keeps its own pipeline timing, so one offset puts the drop in the cycle in which the read
+  // takes the count. The drop must then come with the second read. An earlier drop keeps the count above
+  // 0 when the read takes it, so that a clear which misses the read is seen as well. At the 2^20 window
+  // the sweep holds the acknowledgment path once in 2,048 cycles.
+  task automatic coincidences();
+    localparam int TRIALS = 24;
+    int     banks [2] = '{0, 5};
+    int     tag;
+    longint offset [TRIALS];
+    int     in_read [TRIALS];
+    int     in_next [TRIALS];
+    int     missed;
+    int     bank;
+    int     read_tag;
+    int     next_tag;
+    longint start;
+
+    step("a drop in each cycle around a clearing read, banks 0 and 5");
+    tag = register_write(ADDRESS_WINDOW_LOG2, 20);
+    wait_answer(tag);
+    window_cycles = 1 << 20;
+    foreach (banks[k]) begin
+      bank = banks[k];
+      for (int trial = 0; trial < TRIALS; trial++) begin
+        start = cycle + 32;
+        read_tag = drop_read(bank, start);
+        bad_ack(drop_word(group_of(bank, 402), 0, 31), start - 30);
+        bad_ack(drop_word(group_of(bank, 402), 0, trial), start + trial - 12);
+        next_tag = drop_read(bank, start + 40);
+        wait_answer(next_tag);
+        offset[trial] = ack_taken_at - sent_at[read_tag];
+        in_read[trial] = count_of(read_tag);
+        in_next[trial] = count_of(next_tag);
+      end
+      missed = -1;
+      for (int trial = 0; trial < TRIALS; trial++) begin
+        if (in_read[trial] + in_next[trial] != 2)
+          bench_fail($sformatf("bank %0d: two drops, one %0d cycles after a clearing read's transfer, were counted %0d times",
+                               bank, offset[trial], in_read[trial] + in_next[trial]));
+        if (in_read[trial] == 1 && missed < 0)
+          missed = trial;
+        if (in_read[trial] == 2 && missed >= 0)
+          bench_fail($sformatf("bank %0d: a drop %0d cycles after the read's transfer is in the read, one at %0d is not",
+                               bank, offset[trial], offset[missed]));
+      end
+      if (missed <= 0)
+        bench_fail($sformatf("bank %0d: the drops at offsets %0d to %0d do not straddle the read's cycle", bank,
+                             offset[0], offset[TRIALS - 1]));
+      else
+        $display("bank %0d: the first drop that a read misses came %0d cycles after the read's transfer; that read returned %0d with the earlier drop, the next %0d",
+                 bank, offset[missed], in_read[missed], in_next[missed]);
+    end
+    check_drop_sums("drops around a read");
+  endtask
+
+  // Drops at full rate into bank 0: first under a run of back-to-back reads, so that each read meets a
+  // drop, then 65,587 more. A read in the flood returns 65,535 and clears the count, the drops behind
+  // it go to the next read, and three more drops read back as 3. Meanwhile the other banks are read
+  // between lookups.
+  task automatic saturation();
+    localparam int EARLY = 300;
+    localparam int SATURATED = 65535 + 52;
+    localparam int LATE = 150;
+    longint      start;
+    int          full_tag;
+    int          rest_tag;
+    int          tag;
+
+    step("65,535 and more drops at full rate into bank 0, reads of the other banks between lookups");
+    start = cycle + 4;
+    for (int n = 0; n < EARLY + SATURATED + LATE; n++)
+      queue_ack(drop_word(group_of(0, 403), n % 32, n % 32), start + n);
+    for (int n = 0; n < 8; n++)
+      void'(send(0, OP_GROUP_READ, group_of(0, n), {7'($urandom), 2'd3, 16'($urandom)}, start + EARLY / 2));
+    for (int p = 1; p < 4; p++)
+      for (int n = 0; n < 64; n++)
+        void'(lookup(p, group_of(1 + (n + p) % 7, $urandom_range(510)), start + EARLY));
+    for (int n = 0; n < 21; n++) begin
+      void'(drop_read(1 + n % 7, start + EARLY));
+      void'(lookup(0, group_of(n % 8, $urandom_range(510)), start + EARLY));
+    end
+
+    // Read while the last LATE drops still come in
+    while (ack_queue.size() > LATE)
+      @(negedge clk);
+    full_tag = send(0, OP_GROUP_READ, group_of(0, 5), {7'($urandom), 2'd3, 16'($urandom)});
+    wait_acks_in();
+    rest_tag = send(0, OP_GROUP_READ, group_of(0, 6), {7'($urandom), 2'd3, 16'($urandom)});
+    wait_answer(rest_tag);
+    $display("bank 0: read in the flood returned %0d, the read after it %0d", count_of(full_tag), count_of(rest_tag));
+    if (count_of(full_tag) != 65535)
+      bench_fail($sformatf("bank 0: a read after more than 65,535 drops returned %0d", count_of(full_tag)));
+    if (count_of(rest_tag) == 0 || count_of(rest_tag) > LATE + 2 * ACK_REACH)
+      bench_fail($sformatf("bank 0: the read after the saturated one returned %0d, the drops behind it were about %0d",
+                           count_of(rest_tag), LATE));
+
+    for (int n = 0; n < 3; n++)
+      bad_ack(drop_word(group_of(0, 404), 0, n), cycle + n);
+    wait_acks_in();
+    tag = drop_read(0);
+    wait_answer(tag);
+    if (count_of(tag) != 3)
+      bench_fail($sformatf("bank 0: three drops after a clearing read read back as %0d", count_of(tag)));
+  endtask
