diff -ru a/tb/tce_tb.sv b/tb/tce_tb.sv
--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -2086,6 +2086,27 @@
     activity_marked = 1'b1;
   endfunction
 
+  // Register-file clocks in quiet cycles. No port is due for an access then, so a pulse is a
+  // gate left open. Each gate is held open until the block leaves a core reset, two edges after
+  // rst_n rises, so the count starts later.
+  longint quiet_clocks = 0;
+  bit quiet_clocks_held = 1'b0;
+
+  function automatic longint file_clocks();
+    return longint'(fakeregfile_64x64_use_pkg::read_clocks + fakeregfile_64x64_use_pkg::write_clocks);
+  endfunction
+
+  always @(posedge clk) begin
+    #(drive_ns);
+    if (rst_n && edges_after_reset >= 4 && activity_quiet()) begin
+      if (quiet_clocks_held && file_clocks() != quiet_clocks)
+        fail($sformatf("register-file clocks pulsed %0d times in a quiet cycle", file_clocks() - quiet_clocks));
+      quiet_clocks = file_clocks();
+      quiet_clocks_held = 1'b1;
+    end else
+      quiet_clocks_held = 1'b0;
+  end
+
   task automatic wait_idle();
     wait_sent();
     while (pending_count > 0)
@@ -3395,6 +3416,164 @@
     end
   endtask
 
+  // The next pointer and write flag of every ID. A write misses, and a read and a write of the same
+  // tag line join its list. The head's entry is written when the read joins and read when the head
+  // is replayed, and the joining write is the last lookup before that replay, so a flag written at a
+  // wrong lookup reads as a write there. Heads come from one half of the IDs and the entries behind
+  // them from the other, so that an error on one ID is not undone by another. A read replayed as a
+  // write takes a write-queue credit that never comes back, and a write replayed as a read gives
+  // back one that it never took. Either way ten rounds move the 4-bit credit count by more than the
+  // eight credits of the queue, and the block stops taking requests.
+  task automatic test_list_links();
+    logic [28:0] region;
+    int head;
+    int middle;
+    int tail;
+    generator_defaults();
+    traffic_realms = '{1, 2, 3, 4};
+    lat_min = 4;
+    lat_max = 6;
+    beat_spread = 2;
+    for (int half = 0; half < 2; half++)
+      for (int round = 0; round < 10; round++)
+        for (int k = 0; k < 32; k++) begin
+          head = 32 * half + k;
+          middle = 32 * (1 - half) + k;
+          tail = 32 * (1 - half) + (k + 16) % 32;
+          region = {COLD_HIGH + 23'h6000 + 23'(64 * round + head), 6'(40 + k % 8)};
+          send_id(WRITE, line_of(region, 0), 1 + k % 4, -1, 0, head);
+          send_id(READ, line_of(region, 1), 1 + k % 4, -1, 0, middle);
+          send_id(WRITE, line_of(region, 2), 1 + k % 4, -1, 0, tail);
+          wait_idle();
+        end
+  endtask
+
+  // Victim choice right behind a hit in the same set, where the hit's touch reaches the tree
+  // through the bypass of the hit stage (the next lookup) or of the row register (the one after).
+  // Four dirty lines filled into an emptied set way by way leave the tree pointing at way 0. A
+  // hit on way 0 then moves the victim to way 2, and a hit on way 2 leaves it at way 0. The sets
+  // lie in both halves, because the row bypass compares all six bits of the hit stage's set.
+  localparam logic [22:0] BYPASS_HIGH = 23'h61000;
+
+  task automatic test_victim_bypass();
+    logic [28:0] ways [4];
+    logic [33:0] offset;
+    int set;
+    int touched;
+    int expected;
+    int index;
+    generator_defaults();
+    lat_min = 4;
+    lat_max = 12;
+    beat_spread = 4;
+    flush_check();
+
+    for (int gap = 0; gap < 2; gap++)
+      for (int half = 0; half < 2; half++)
+        for (int pick = 0; pick < 2; pick++) begin
+          index = 4 * gap + 2 * half + pick;
+          set = 32 * half + 16 + 2 * gap + pick;
+          touched = 2 * pick;
+          expected = pick ? 0 : 2;
+          for (int way = 0; way < 4; way++) begin
+            ways[way] = {BYPASS_HIGH + 23'(4 * index + way), 6'(set)};
+            send(READ, line_of(ways[way], way), 1, -1, 0);
+            wait_idle();
+          end
+          for (int way = 0; way < 4; way++)
+            send(STORE, line_of(ways[way], 8 + way), 1, int'(rnd() % 16), 0);
+          wait_idle();
+
+          write_back_lines.delete();
+          write_back_watch = 1'b1;
+          send(READ, line_of(ways[touched], 16), 1, -1, 0);
+          send(READ, line_of({BYPASS_HIGH + 23'h100 + 23'(index), 6'(set)}, 17), 1, -1, gap);
+          wait_idle();
+          write_back_watch = 1'b0;
+          if (write_back_lines.size() != 1)
+            fail($sformatf("victim bypass, set %0d: %0d write-backs after a hit on way %0d and a miss %0d cycles behind, expected one",
+                           set, write_back_lines.size(), touched, gap));
+          else begin
+            offset = write_back_lines[0] - base;
+            if (offset[28:0] !== ways[expected])
+              fail($sformatf("victim bypass, set %0d: a miss %0d cycles behind a hit on way %0d wrote back region %08h, expected way %0d, region %08h",
+                             set, gap, touched, offset[28:0], expected, ways[expected]));
+          end
+        end
+  endtask
+
+  // A write in the realm whose key is being committed, accepted at each edge around the one where
+  // the commit reaches the core. One accepted before n_req_ready falls for the drain must be
+  // tweaked under the old key, although it may not yet show as pending when the drain begins.
+  bit race_watch = 1'b0;
+  bit race_ready_fell = 1'b0;
+
+  always @(posedge clk)
+    if (race_watch && n_req_ready !== 1'b1)
+      race_ready_fell = 1'b1;
+
+  task automatic test_key_race();
+    logic [127:0] key;
+    logic [31:0] rdata;
+    realtime port_edge;
+    realtime first_edge;
+    int id;
+    int serial;
+    int early_count;
+    bit early;
+    bit done;
+    generator_defaults();
+    traffic_realms = '{1, 2, 3, 4};
+    use_hot(16);
+    early_count = 0;
+    for (int offset = 0; offset < 8; offset++) begin
+      key = rnd128();
+      reg_wr(REG_KEY_REALM, 32'd1);
+      reg_wr(REG_KEY0, key[31:0]);
+      reg_wr(REG_KEY1, key[63:32]);
+      reg_wr(REG_KEY2, key[95:64]);
+      wait_idle();
+      repeat (2) @(posedge reg_clk);
+      early = 1'b0;
+      serial = -1;
+      race_ready_fell = 1'b0;
+      race_watch = 1'b1;
+      fork
+        host(1'b1, REG_KEY3, key[127:96], rdata, done);
+        begin
+          @(posedge reg_req);
+          port_edge = reg_rise_time + reg_period_ns;
+          first_edge = clk_rise_time;
+          while (first_edge < port_edge)
+            first_edge += clk_period_ns;
+          #(first_edge + offset * clk_period_ns - 0.3 - $realtime);
+          id = pick_free_id();
+          offer(WRITE, line_of(hot_regions[offset], offset), 1, -1, id);
+          while (serial < 0) begin
+            @(posedge clk);
+            #(drive_ns + 0.01);
+            if (p_busy[id] && p_accept[id] == cycle) begin
+              serial = p_serial[id];
+              early = !race_ready_fell;
+            end
+          end
+        end
+      join
+      race_watch = 1'b0;
+      if (!done)
+        fail("key commit of the drain race did not complete");
+      wait_idle();
+      if (early) begin
+        early_count++;
+        if (serial_epoch[serial] != 0)
+          fail($sformatf("key commit: a write accepted at cycle %0d, before n_req_ready fell for the drain, was not tweaked under the old key",
+                         serial_accept[serial]));
+      end
+    end
+    if (early_count == 0)
+      fail("key commit race: no write was accepted before the drain");
+  endtask
+
   // end of run
 
   task automatic check_windows();
@@ -3547,10 +3726,12 @@
       "miss": begin
         test_miss();
         test_join_types();
+        test_list_links();
       end
       "tagstore": begin
         test_tagstore();
         test_victim_order();
+        test_victim_bypass();
       end
       "writes": test_writes();
       "reads": test_reads();
@@ -3558,6 +3739,7 @@
       "regs": begin
         test_regs();
         test_realm_fault();
+        test_key_race();
       end
       "core_reset": begin
         test_core_reset();
Only in b/tb: tce_tb.sv.orig
