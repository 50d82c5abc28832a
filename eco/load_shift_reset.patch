diff --git a/rtl/rps_control_pipeline.sv b/rtl/rps_control_pipeline.sv
index c57b092..961a394 100644
--- a/rtl/rps_control_pipeline.sv
+++ b/rtl/rps_control_pipeline.sv
@@ -1,7 +1,8 @@
-// Register stages for control bits, every stage reset to zero.
+// Register stages for control bits, every stage reset to one value.
 module rps_control_pipeline #(
   parameter int WIDTH = 1,
-  parameter int DEPTH = 1
+  parameter int DEPTH = 1,
+  parameter logic [WIDTH-1:0] RESET_VALUE = '0
 ) (
   input  logic             clk,
   input  logic             reset_n,
@@ -16,7 +17,7 @@ module rps_control_pipeline #(
   for (genvar index = 0; index < DEPTH; index++) begin : register_stage
     always_ff @(posedge clk) begin
       if (!reset_n) begin
-        stage[index+1] <= '0;
+        stage[index+1] <= RESET_VALUE;
       end
       else begin
         stage[index+1] <= stage[index];
diff --git a/rtl/rps_top.sv b/rtl/rps_top.sv
index 9d8e2f9..e473e4d 100644
--- a/rtl/rps_top.sv
+++ b/rtl/rps_top.sv
@@ -320,9 +320,12 @@ module rps_top #(
     );
   end
 
+  // The stage resets to LOAD_SHIFT's own reset value, because the filters' shift copies take it while the
+  // load monitor leaves reset, and their first step must use a shift that the register held.
   rps_control_pipeline #(
-    .WIDTH (3),
-    .DEPTH (SPINE_STAGES)
+    .WIDTH       (3),
+    .DEPTH       (SPINE_STAGES),
+    .RESET_VALUE (3'd3)
   ) u_load_shift_stage (
     .clk      (clk),
     .reset_n  (spine_reset_n[PAIRS/2]),   // the stage stands midway up the spine
diff --git a/tb/rps_tb.sv b/tb/rps_tb.sv
index ef20033..cdfae7f 100644
--- a/tb/rps_tb.sv
+++ b/tb/rps_tb.sv
@@ -935,6 +935,7 @@ module rps_tb;
       "config": test_config();
       "review": test_review();
       "reset": test_reset();
+      "load_reset": test_load_reset();
       "random": test_random();
       "register_bits": test_register_bits();
       "dropped_count": test_dropped_count();
diff --git a/tb/rps_tb_tests.svh b/tb/rps_tb_tests.svh
index 8c5b819..56eba95 100644
--- a/tb/rps_tb_tests.svh
+++ b/tb/rps_tb_tests.svh
@@ -1350,6 +1350,150 @@
     end
   endtask
 
+  // LOAD FILTER ACROSS A RESET
+  // Link 3 rises to 255 and falls to 207, and the load is held through a reset. The filter starts again
+  // from 0 and approaches 207 from below, so the index that the specification's formula gives is judged
+  // against LOAD_THRESHOLD 207 at one visit of a fresh group in every bank.
+  task automatic test_load_reset();
+    localparam int HIGH = 255;
+    localparam int LOW = 207;
+    localparam int LENGTH = 64;
+    localparam int FANOUT = 6;
+    int     shift = REGISTER_RESET[ADDRESS_LOAD_SHIFT];
+    int     reset_length;
+    int     probe [8][8];
+    int     group [8];
+    int     local_index;
+    int     expected [8];
+    bit     matched [8];
+    int     restarted [8];
+    int     kept;
+    int     order [$];
+    longint due [8];
+    longint fall;
+    longint deadline;
+    longint chosen_after;
+    bit     known;
+
+    reset_block(10);
+    step("link 3 at 255 for 1,500 cycles, then at 207");
+    foreach (load_pattern[link])
+      load_pattern[link] = 8'd0;
+    load_pattern[3] = 8'(HIGH);
+    load_style = 3;
+    wait_cycles(1500);
+    load_pattern[3] = 8'(LOW);
+    fall = cycle;
+    wait_cycles(100);
+
+    reset_length = $urandom_range(27, 8);
+    step($sformatf("reset for %0d cycles with the load held", reset_length));
+    reset_block(reset_length);
+    void'(register_write(ADDRESS_QUIET_PERIOD, 0));
+    void'(register_write(ADDRESS_HYSTERESIS, 1));
+    void'(register_write(ADDRESS_PACKET_THRESHOLD, 0));
+    void'(register_write(ADDRESS_BYTE_THRESHOLD, 'hfffff));
+    void'(register_write(ADDRESS_LOAD_THRESHOLD, LOW));
+    window_write_time = cycle;
+    void'(register_write(ADDRESS_WINDOW_LOG2, 12));
+    window_cycles = 4096;
+
+    // Sweep phase
+    // Eight forced groups in every bank, 64 apart, so that the first visits after the clearing pass show
+    // each bank's phase within 512 cycles.
+    for (int bank = 0; bank < 8; bank++) begin
+      visit_known[bank] = 0;
+      for (int i = 0; i < 8; i++) begin
+        probe[bank][i] = group_of(bank, 64 * i + 16);
+        void'(group_write(probe[bank][i], 2, 2));
+      end
+    end
+    wait_ports_idle();
+    deadline = window_write_time + 2 * window_cycles + 300;
+    known = 0;
+    while (!known && cycle < deadline) begin
+      @(negedge clk);
+      known = 1;
+      for (int bank = 0; bank < 8; bank++) begin
+        for (int i = 0; i < 8; i++)
+          if (!visit_known[bank] && modes_started(probe[bank][i]) > 0)
+            note_visit(probe[bank][i]);
+        known &= visit_known[bank];
+      end
+    end
+    if (!known) begin
+      bench_fail("the sweep's phase is not known in every bank two windows after the window write");
+      return;
+    end
+    for (int bank = 0; bank < 8; bank++)
+      for (int i = 0; i < 8; i++)
+        if (modes_started(probe[bank][i]) == 0)
+          void'(group_write(probe[bank][i], 2, 0));
+
+    step("a fresh group of fanout 6 in every bank, one lookup 150 cycles before its visit");
+    chosen_after = cycle + 300;
+    for (int bank = 0; bank < 8; bank++) begin
+      local_index = local_at(bank, chosen_after);
+      while (local_index % 64 == 16)
+        local_index = (local_index + 1) % 512;
+      group[bank] = group_of(bank, local_index);
+      due[bank] = next_visit(group[bank], chosen_after);
+      void'(group_write(group[bank], 0, (1 << FANOUT) - 1));
+      order.push_back(bank);
+    end
+
+    // Expected decision
+    // The filter runs from 0 at least from the ports' ready to the visit, and with the load kept over
+    // the reset it would run on from its value before. One packet is over PACKET_THRESHOLD 0.
+    for (int bank = 0; bank < 8; bank++) begin
+      restarted[bank] = filter_steps(0, LOW, shift, due[bank] - ready_time) >> 8;
+      kept = filter_steps(filter_steps(0, HIGH, shift, 1500), LOW, shift, due[bank] - fall) >> 8;
+      if (FANOUT <= REGISTER_RESET[ADDRESS_FANOUT_THRESHOLD])
+        expected[bank] = MODE_INGRESS;
+      else
+        expected[bank] = (restarted[bank] < LOW) ? MODE_FABRIC : MODE_EGRESS;
+      if (expected[bank] == ((kept < LOW) ? MODE_FABRIC : MODE_EGRESS))
+        bench_fail($sformatf("bank %0d: index %0d after the restart and %0d without it give one decision", bank,
+                             restarted[bank], kept));
+      model.set_hint(group[bank], 1 << expected[bank]);
+    end
+    step($sformatf("index %0d from the restarted filter, %0d had it kept its value, LOAD_THRESHOLD %0d",
+                   restarted[0], kept, LOW));
+    order.sort() with (due[item]);
+    foreach (order[k])
+      void'(send(1 + order[k] % 3, OP_LOOKUP, group[order[k]], LENGTH, due[order[k]] - 150));
+
+    for (int bank = 0; bank < 8; bank++) begin
+      wait_markers(group[bank], 1, 1000);
+      if (modes_started(group[bank]) == 0)
+        continue;
+      if (int'(marker_word_of[group[bank]][12:11]) != expected[bank])
+        bench_fail($sformatf("bank %0d group %0d: marker new mode %0d, expected %0d for index %0d against LOAD_THRESHOLD %0d",
+                             bank, group[bank], marker_word_of[group[bank]][12:11], expected[bank], restarted[bank], LOW));
+      else
+        matched[bank] = 1;
+      if (marker_time_of[group[bank]] < due[bank] - 16 || marker_time_of[group[bank]] > due[bank] + 200)
+        bench_fail($sformatf("bank %0d group %0d: marker at cycle %0d, its visit is due at %0d", bank, group[bank],
+                             marker_time_of[group[bank]], due[bank]));
+    end
+
+    // A marker of the wrong mode gets no acknowledgments, so only the right ones are followed to the flip.
+    for (int bank = 0; bank < 8; bank++) begin
+      if (!matched[bank])
+        continue;
+      wait_modes(group[bank], 1, 3000);
+      expect_mode(group[bank], expected[bank]);
+      model.set_hint(group[bank], (1 << MODE_FABRIC) | (1 << MODE_EGRESS));
+    end
+  endtask
+
+  // Filtered value of one link, 8 integer and 8 fraction bits, after a steady occupancy
+  function automatic int filter_steps(int value, int occupancy, int shift, longint cycles);
+    for (longint n = 0; n < cycles; n++)
+      value += ((occupancy << 8) - value) >>> shift;
+    return value;
+  endfunction
+
   // RANDOM
   task automatic test_random();
     int hysteresis = $urandom_range(3, 1);
