diff -ru a/tb/tce_tb.f b/tb/tce_tb.f
--- a/tb/tce_tb.f
+++ b/tb/tce_tb.f
@@ -5,26 +5,26 @@
 sim/macros/fakeram7_64x28.v
 sim/macros/fakeram7_64x256.v
 sim/macros/fakeregfile_64x64.v
-rtl/tce_aes_pkg.sv
-rtl/tce.sv
-rtl/tce_cache.sv
-rtl/tce_check.sv
-rtl/tce_clock_gate.sv
-rtl/tce_clock_mux.sv
-rtl/tce_ingress.sv
-rtl/tce_mem_port.sv
-rtl/tce_pending.sv
-rtl/tce_regs.sv
-rtl/tce_reset_sync.sv
-rtl/tce_return.sv
-rtl/tce_rf_64x64.sv
-rtl/tce_round_unit.sv
-rtl/tce_sram_256x64.sv
-rtl/tce_sram_64x256.sv
-rtl/tce_sram_64x28.sv
-rtl/tce_sync.sv
-rtl/tce_tag_fill.sv
-rtl/tce_tag_lookup.sv
-rtl/tce_tweak.sv
-tb/tce_tb_aes_pkg.sv
-tb/tce_tb.sv
+build/eco1/rtl/tce_aes_pkg.sv
+build/eco1/rtl/tce.sv
+build/eco1/rtl/tce_cache.sv
+build/eco1/rtl/tce_check.sv
+build/eco1/rtl/tce_clock_gate.sv
+build/eco1/rtl/tce_clock_mux.sv
+build/eco1/rtl/tce_ingress.sv
+build/eco1/rtl/tce_mem_port.sv
+build/eco1/rtl/tce_pending.sv
+build/eco1/rtl/tce_regs.sv
+build/eco1/rtl/tce_reset_sync.sv
+build/eco1/rtl/tce_return.sv
+build/eco1/rtl/tce_rf_64x64.sv
+build/eco1/rtl/tce_round_unit.sv
+build/eco1/rtl/tce_sram_256x64.sv
+build/eco1/rtl/tce_sram_64x256.sv
+build/eco1/rtl/tce_sram_64x28.sv
+build/eco1/rtl/tce_sync.sv
+build/eco1/rtl/tce_tag_fill.sv
+build/eco1/rtl/tce_tag_lookup.sv
+build/eco1/rtl/tce_tweak.sv
+build/eco1/tb/tce_tb_aes_pkg.sv
+build/eco1/tb/tce_tb.sv
diff -ru a/tb/tce_tb.sv b/tb/tce_tb.sv
--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -27,8 +27,16 @@
   localparam logic [11:0] REG_KEY1 = 12'h044;
   localparam logic [11:0] REG_KEY2 = 12'h048;
   localparam logic [11:0] REG_KEY3 = 12'h04c;
+  localparam logic [11:0] REG_REALM_FAULT = 12'h060;
 
-  localparam logic [31:0] ID_VALUE = 32'h54434501;
+  // the revision under test sets the ID it must read through the design description
+`ifdef TCE_ID
+  localparam logic [31:0] ID_VALUE = `TCE_ID;
+  localparam bit ID_GIVEN = 1'b1;
+`else
+  localparam logic [31:0] ID_VALUE = 32'd0;
+  localparam bit ID_GIVEN = 1'b0;
+`endif
 
   // address[39:17] of the hot, conflict and cold regions
   localparam logic [22:0] HOT_HIGH = 23'h05a5a;
@@ -529,6 +537,7 @@
     longint buffer;
     longint file_reads;
     longint file_writes;
+    longint write_clocks;
     longint requests;
     longint reads;
     longint writes;
@@ -546,6 +555,7 @@
   activity_t activity_mark;
   activity_t activity_total = '{default: 0};
   bit activity_marked = 1'b0;
+  bit activity_mark_tail = 1'b0;
   bit reg_reset_unsettled = 1'b0;
   int activity_windows = 0;
 
@@ -614,6 +624,67 @@
   always @(negedge rst_n)
     core_reset_flush();
 
+  // realm fault
+
+  // REALM_FAULT may hold any of a set of values: clear, when fault_may_clear is set, or set with one
+  // of the realms in fault_realms
+  bit fault_may_clear = 1'b1;
+  logic [63:0] fault_realms = '0;
+  bit fault_window_open = 1'b0;
+  logic [63:0] fault_window_realms = '0;
+
+  always @(negedge rst_n) begin
+    fault_may_clear = 1'b1;
+    fault_realms = '0;
+  end
+
+  // a request that may get verdict 2 may set FAULT, and one that surely gets it leaves it set
+  function automatic void note_fault(input int id);
+    bit may;
+    bit must;
+    may = 1'b0;
+    must = 1'b1;
+    for (int a = 0; a < p_alts[id]; a++)
+      if (p_verdict[id][a] == 2'd2)
+        may = 1'b1;
+      else
+        must = 1'b0;
+    if (!may)
+      return;
+    if (fault_window_open)
+      fault_window_realms[p_realm[id]] = 1'b1;
+    if (fault_may_clear)
+      fault_realms[p_realm[id]] = 1'b1;
+    if (must)
+      fault_may_clear = 1'b0;
+  endfunction
+
+  function automatic logic [31:0] fault_word(input bit fault, input logic [5:0] realm);
+    return fault ? {18'd0, realm, 7'd0, 1'b1} : 32'd0;
+  endfunction
+
+  function automatic bit fault_allowed(input logic [31:0] value, input bit may_clear, input logic [63:0] realms);
+    if (value === 32'd0)
+      return may_clear;
+    return value === fault_word(1'b1, value[13:8]) && realms[value[13:8]] === 1'b1;
+  endfunction
+
+  function automatic void fault_settle(input logic [31:0] value);
+    fault_may_clear = value === 32'd0;
+    fault_realms = '0;
+    if (value !== 32'd0)
+      fault_realms[value[13:8]] = 1'b1;
+  endfunction
+
+  function automatic string fault_text(input bit may_clear, input logic [63:0] realms);
+    string text;
+    text = may_clear ? "clear" : "";
+    for (int realm = 0; realm < 64; realm++)
+      if (realms[realm])
+        text = {text, text.len() > 0 ? ", " : "", $sformatf("realm %0d", realm)};
+    return text.len() > 0 ? text : "nothing";
+  endfunction
+
   // acceptance of a request
 
   function automatic void accept_request();
@@ -712,6 +783,7 @@
         rec_before.push_back(1'b0);
       end
     end
+    note_fault(id);
     serial_count++;
 
     // a hit is certain where the region is the only one of its set since the
@@ -1729,6 +1801,82 @@
       fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
   endtask
 
+  // REALM_FAULT
+
+  // reads carry ones on the write data, which a read must leave alone
+  task automatic fault_read(output logic [31:0] value);
+    bit done;
+    host(1'b0, REG_REALM_FAULT, '1, value, done);
+    if (!done)
+      fail("register read of REALM_FAULT did not complete");
+  endtask
+
+  // at rest, the value read must be one the model allows, and becomes the model
+  task automatic fault_check();
+    logic [31:0] value;
+    fault_read(value);
+    if (!fault_allowed(value, fault_may_clear, fault_realms))
+      fail($sformatf("REALM_FAULT reads %08h, where the requests since its last clear allow %s", value,
+                     fault_text(fault_may_clear, fault_realms)));
+    fault_settle(value);
+  endtask
+
+  task automatic fault_expect(input bit fault, input int realm);
+    logic [31:0] value;
+    logic [31:0] expected;
+    expected = fault_word(fault, 6'(realm));
+    fault_read(value);
+    if (value !== expected)
+      fail($sformatf("REALM_FAULT reads %08h, expected %08h", value, expected));
+    else if (!fault_allowed(value, fault_may_clear, fault_realms))
+      fail($sformatf("bench: REALM_FAULT %08h is not among the values that the model allows, %s", value,
+                     fault_text(fault_may_clear, fault_realms)));
+    fault_settle(expected);
+  endtask
+
+  task automatic fault_clear();
+    reg_wr(REG_REALM_FAULT, 32'h0000_0001);
+    fault_settle(32'd0);
+  endtask
+
+  // With traffic running, a read shows the value from before or after any request accepted while it
+  // was in flight, and a clear may land before or after each of them.
+  task automatic fault_sample(output logic [31:0] value);
+    logic [63:0] realms;
+    bit may_clear;
+    int resets;
+    resets = core_reset_count;
+    may_clear = fault_may_clear;
+    realms = fault_realms;
+    fault_read(value);
+    if (resets == core_reset_count && !fault_allowed(value, may_clear | fault_may_clear, realms | fault_realms))
+      fail($sformatf("REALM_FAULT reads %08h in traffic, where the requests allow %s before the read and %s after it",
+                     value, fault_text(may_clear, realms), fault_text(fault_may_clear, fault_realms)));
+  endtask
+
+  bit fault_watch_on = 1'b0;
+
+  task automatic fault_watch(input int spacing);
+    logic [31:0] value;
+    bit done;
+    while (fault_watch_on) begin
+      for (int i = 0; i < spacing && fault_watch_on; i++)
+        @(posedge clk);
+      if (!fault_watch_on)
+        break;
+
+      fault_sample(value);
+      fault_window_realms = '0;
+      fault_window_open = 1'b1;
+      host(1'b1, REG_REALM_FAULT, 32'h0000_0001, value, done);
+      fault_window_open = 1'b0;
+      if (!done)
+        fail("register write of REALM_FAULT did not complete");
+      fault_may_clear = 1'b1;
+      fault_realms = fault_window_realms;
+    end
+  endtask
+
   task automatic load_key(input int realm, input logic [127:0] key);
     reg_wr(REG_KEY_REALM, 32'(realm));
     reg_wr(REG_KEY0, key[31:0]);
@@ -1821,6 +1969,7 @@
     now.buffer = longint'(fakeram7_64x256_use_pkg::enabled);
     now.file_reads = longint'(fakeregfile_64x64_use_pkg::read_enabled);
     now.file_writes = longint'(fakeregfile_64x64_use_pkg::write_enabled);
+    now.write_clocks = longint'(fakeregfile_64x64_use_pkg::write_clocks);
     return now;
   endfunction
 
@@ -1832,6 +1981,7 @@
     used.buffer -= mark.buffer;
     used.file_reads -= mark.file_reads;
     used.file_writes -= mark.file_writes;
+    used.write_clocks -= mark.write_clocks;
     used.requests -= mark.requests;
     used.reads -= mark.reads;
     used.writes -= mark.writes;
@@ -1886,6 +2036,15 @@
     if (used.file_writes > allowed)
       fail($sformatf("register files written in %0d cycles, %0d requests and %0d key commits allow %0d",
                      used.file_writes, used.requests, used.key_commits, allowed));
+
+    // The pending table's write clock opens for every lookup, replays included, and the key files'
+    // for each commit. The write itself needs no more, so further pulses are a gate left open. The
+    // block leaves reset two edges after rst_n rises, and every gate stays open until then, which
+    // allows each of the three files two pulses in a window that starts there.
+    allowed = lookups + 2 * used.key_commits + (activity_mark_tail ? 6 : 0);
+    if (used.write_clocks > allowed)
+      fail($sformatf("register-file write clocks pulsed in %0d cycles, %0d lookups and %0d key commits allow %0d",
+                     used.write_clocks, lookups, used.key_commits, allowed));
   endfunction
 
   // A window ends only eight cycles after the last event at the ports and outside a register write,
@@ -1923,6 +2082,7 @@
       activity_windows++;
     end
     activity_mark = activity_now();
+    activity_mark_tail = edges_after_reset < 3;
     activity_marked = 1'b1;
   endfunction
 
@@ -2875,6 +3035,366 @@
     flush_check();
   endtask
 
+  // realm fault tests
+
+  realtime clk_rise_time = 0.0;
+
+  always @(posedge clk)
+    clk_rise_time = $realtime;
+
+  // An access is taken at the first reg_clk edge after reg_req rises, crosses the two-flop
+  // synchronizer of the core and is performed in the clk cycle after. Its effect therefore lands at
+  // the third clk edge after the first edge behind that reg_clk edge, as does the FAULT of a disabled
+  // request accepted at that first edge. The request is accepted offset cycles from there.
+  task automatic fault_race(input bit write, input logic [31:0] data, input int offset, input int kind,
+                            input int realm, output logic [31:0] rdata);
+    realtime port_edge;
+    realtime first_edge;
+    int id;
+    int target;
+    bit done;
+    repeat (2) @(posedge reg_clk);
+    target = -1;
+    fork
+      host(write, REG_REALM_FAULT, data, rdata, done);
+      begin
+        @(posedge reg_req);
+        port_edge = reg_rise_time + reg_period_ns;
+        first_edge = clk_rise_time;
+        while (first_edge < port_edge)
+          first_edge += clk_period_ns;
+        #(first_edge + offset * clk_period_ns - 0.3 - $realtime);
+        id = pick_free_id();
+        target = cycle + 1;
+        offer(kind, line_of(hot_regions[id % hot_regions.size()], id % 32), realm, -1, id);
+        @(posedge clk);
+        #(drive_ns + 0.01);
+        if (last_accept_cycle != target)
+          fail($sformatf("bench: the request of the REALM_FAULT race was accepted at cycle %0d, not %0d",
+                         last_accept_cycle, target));
+      end
+    join
+    if (!done)
+      fail("register access of the REALM_FAULT race did not complete");
+    wait_idle();
+  endtask
+
+  task automatic race_expect(input bit write, input logic [31:0] data, input int offset, input int kind,
+                             input int realm, input logic [31:0] read_expected, input bit fault, input int fault_realm);
+    logic [31:0] rdata;
+    fault_race(write, data, offset, kind, realm, rdata);
+    if (!write && rdata !== read_expected)
+      fail($sformatf("REALM_FAULT read with a disabled request accepted %0d cycles from the read reads %08h, expected %08h",
+                     offset, rdata, read_expected));
+    fault_settle(fault_word(fault, 6'(fault_realm)));
+    fault_expect(fault, fault_realm);
+  endtask
+
+  // as the register test leaves them, realms 9 (key, no enable), 12 (enable, no key), 20 and 50
+  // (neither) are disabled, and their numbers hold each realm bit both set and clear
+  task automatic test_realm_fault();
+    int kinds [3];
+    int realms [3];
+    kinds = '{READ, WRITE, STORE};
+    realms = '{9, 20, 50};
+    generator_defaults();
+    traffic_realms = '{1, 2, 3, 4};
+    disabled_realms = '{9, 12, 20};
+    use_hot(16);
+
+    // left by the traffic, then cleared; other bits ignore writes
+    fault_check();
+    fault_clear();
+    fault_expect(1'b0, 0);
+    reg_wr(REG_REALM_FAULT, 32'hffff_fffe);
+    fault_expect(1'b0, 0);
+    reg_check(REG_REALM_FAULT | 12'h003, 32'd0);
+    reg_check(12'h05c, 32'd0);
+    reg_check(12'h064, 32'd0);
+
+    // enabled realms, passes, mismatches and tag stores
+    for (int i = 0; i < 24; i++)
+      send(i % 3, line_of(hot_regions[i % 16], i), 1 + i % 4, i % 4 == 3 ? -2 : -1, 0);
+    wait_idle();
+    fault_expect(1'b0, 0);
+
+    // type 3 and a reused ID in a disabled realm
+    send_id(BAD, line_of(hot_regions[4], 4), 9, -1, 0, 40);
+    wait_idle();
+    fault_expect(1'b0, 0);
+    reg_check(REG_ERROR, 32'd2);
+    reg_wr(REG_ERROR, 32'd2);
+    mem_hold_ids[41] = 1'b1;
+    send_id(READ, line_of(hot_regions[5], 5), 1, -1, 0, 41);
+    send_id(WRITE, line_of(hot_regions[6], 6), 12, -1, 0, 41);
+    send_id(STORE, line_of(hot_regions[7], 7), 20, 3, 0, 41);
+    wait_sent();
+    wait_cycles(10);
+    fault_expect(1'b0, 0);
+    mem_hold_ids[41] = 1'b0;
+    wait_idle();
+    reg_check(REG_ERROR, 32'd1);
+    reg_wr(REG_ERROR, 32'd1);
+
+    // each kind sets FAULT; writing 0 or the other bits keeps it, writing 1 clears it
+    foreach (kinds[k]) begin
+      send(kinds[k], line_of(hot_regions[k], 3 * k), realms[k], -1, 0);
+      wait_idle();
+      fault_expect(1'b1, realms[k]);
+      reg_wr(REG_REALM_FAULT, 32'd0);
+      fault_expect(1'b1, realms[k]);
+      reg_wr(REG_REALM_FAULT, 32'hffff_fffe);
+      fault_expect(1'b1, realms[k]);
+      reg_wr(REG_REALM_FAULT | 12'h003, 32'd1);
+      fault_settle(32'd0);
+      fault_expect(1'b0, 0);
+    end
+
+    // the first realm stays while later disabled requests come, and other writes leave it
+    send(WRITE, line_of(hot_regions[8], 1), 20, -1, 0);
+    send(READ, line_of(hot_regions[9], 2), 2, -1, 0);
+    send(READ, line_of(hot_regions[9], 3), 9, -1, 0);
+    send(STORE, line_of(hot_regions[10], 4), 50, 5, 0);
+    send(WRITE, line_of(hot_regions[11], 5), 12, -1, 0);
+    wait_idle();
+    fault_expect(1'b1, 20);
+    reg_wr(REG_ERROR, 32'hffff_ffff);
+    reg_wr(REG_KEY_REALM, 32'd0);
+    reg_wr(12'h064, 32'hffff_ffff);
+    reg_wr(12'h05c, 32'hffff_ffff);
+    fault_expect(1'b1, 20);
+    g_disabled = 60;
+    g_left = -1;
+    wait_cycles(150);
+    fault_expect(1'b1, 20);
+    wait_cycles(150);
+    fault_expect(1'b1, 20);
+    g_left = 0;
+    wait_idle();
+    fault_expect(1'b1, 20);
+
+    // a set after a clear takes the new realm
+    fault_clear();
+    send(STORE, line_of(hot_regions[12], 6), 12, 7, 0);
+    wait_idle();
+    fault_expect(1'b1, 12);
+    fault_clear();
+
+    // a read at the edge of a set, to place the access in clk cycles
+    race_expect(1'b0, 32'hffff_ffff, -1, READ, 9, fault_word(1'b1, 9), 1'b1, 9);
+    fault_clear();
+    race_expect(1'b0, 32'hffff_ffff, 0, WRITE, 9, 32'd0, 1'b1, 9);
+
+    // a clear one cycle after a set, in the same cycle and one cycle before
+    race_expect(1'b1, 32'd1, -1, STORE, 12, 32'd0, 1'b0, 0);
+    send(READ, line_of(hot_regions[13], 7), 9, -1, 0);
+    wait_idle();
+    fault_expect(1'b1, 9);
+    race_expect(1'b1, 32'd1, 0, READ, 12, 32'd0, 1'b1, 12);
+    race_expect(1'b1, 32'd1, 1, WRITE, 20, 32'd0, 1'b1, 20);
+    race_expect(1'b1, 32'd0, 0, READ, 50, 32'd0, 1'b1, 20);
+    fault_clear();
+    race_expect(1'b1, 32'd1, 0, STORE, 50, 32'd0, 1'b1, 50);
+    fault_clear();
+    reg_check(REG_ID, ID_VALUE);
+  endtask
+
+  // the core reset clears FAULT, also in mid-traffic and in the cycles before a set
+  task automatic test_fault_reset();
+    logic [31:0] value;
+    int id;
+    fault_check();
+    generator_defaults();
+    setup_realms();
+    use_hot(16);
+    g_hot = 50;
+    g_disabled = 20;
+    g_left = -1;
+    wait_cycles(300);
+    fault_sample(value);
+    if (value[0] !== 1'b1)
+      fail("REALM_FAULT is not set before the reset, so the reset test proves nothing");
+    wait_cycles(100);
+    fork
+      core_reset_pulse(8);
+      begin
+        wait (!rst_n);
+        g_left = 0;
+      end
+    join
+    wait_idle();
+    fault_expect(1'b0, 0);
+
+    // after the reset every realm is disabled
+    send(WRITE, line_of(hot_regions[1], 1), 1, -1, 0);
+    send(READ, line_of(hot_regions[2], 2), 3, -1, 0);
+    wait_idle();
+    fault_expect(1'b1, 1);
+
+    // a reset in the cycle after a disabled request is accepted
+    fault_clear();
+    id = pick_free_id();
+    @(posedge clk);
+    #(drive_ns + 0.01);
+    offer(READ, line_of(hot_regions[3], 3), 4, -1, id);
+    @(posedge clk);
+    core_reset_pulse(8);
+    wait_idle();
+    fault_expect(1'b0, 0);
+
+    setup_realms();
+    traffic(100);
+    wait_idle();
+  endtask
+
+  // An access is taken at the first reg_clk edge after reg_req rises and crosses the two-flop
+  // synchronizer of the core, so the core latches it at the third clk edge behind that reg_clk edge.
+  // The core reset is raised just before that edge and held for eight cycles, and the access is
+  // performed again once the reset has ended.
+  task automatic reset_on_latch(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                output logic [31:0] rdata);
+    realtime port_edge;
+    realtime latch_edge;
+    bit done;
+    repeat (2) @(posedge reg_clk);
+    fork
+      host(write, address, data, rdata, done);
+      begin
+        @(posedge reg_req);
+        port_edge = reg_rise_time + reg_period_ns;
+        latch_edge = clk_rise_time;
+        while (latch_edge < port_edge)
+          latch_edge += clk_period_ns;
+        latch_edge += 2 * clk_period_ns;
+        #(latch_edge - 0.3 - $realtime);
+        rst_n = 1'b0;
+        repeat (8) @(posedge clk);
+        #(drive_ns / 2.0);
+        rst_n = 1'b1;
+      end
+    join
+    if (!done)
+      fail($sformatf("register access to %03h crossed by a core reset did not complete", address));
+  endtask
+
+  // A core reset on the latch edge of an access to ID or REALM_FAULT leaves FAULT clear and the ID
+  // readable, with FAULT set beforehand by a request in realm 20, which no key enables. The predecoded
+  // flops that the reset must clear are watched by the checker bound into the register block.
+  task automatic test_reset_latch();
+    bit writes [4];
+    logic [11:0] addresses [4];
+    logic [31:0] rdata;
+    writes = '{1'b0, 1'b1, 1'b0, 1'b1};
+    addresses = '{REG_ID, REG_ID, REG_REALM_FAULT, REG_REALM_FAULT};
+    foreach (addresses[i]) begin
+      fault_clear();
+      send(READ, line_of(hot_regions[i], i), 20, -1, 0);
+      wait_idle();
+      fault_expect(1'b1, 20);
+      reset_on_latch(writes[i], addresses[i], writes[i] ? 32'h0000_0001 : '1, rdata);
+      wait_idle();
+      if (!writes[i] && rdata !== (addresses[i] == REG_ID ? ID_VALUE : 32'd0))
+        fail($sformatf("read of %03h crossed by a core reset on its latch edge gives %08h", addresses[i], rdata));
+      reg_check(REG_ID, ID_VALUE);
+      fault_expect(1'b0, 0);
+    end
+  endtask
+
+  // List heads and their write flags. In each round a read misses into each of the four fill slots
+  // and a write to the same tag line joins its list, and a fifth read and write go to the retry list
+  // together. A head whose flag followed the write that joined would take a write-queue credit for
+  // the read, and twenty rounds take more credits than the 4-bit count can hold, whatever earlier
+  // traffic left in it.
+  task automatic test_join_types();
+    logic [28:0] region;
+    generator_defaults();
+    traffic_realms = '{1, 2, 3, 4};
+    lat_min = 30;
+    lat_max = 40;
+    for (int round = 0; round < 20; round++) begin
+      for (int list = 0; list < 5; list++) begin
+        region = {COLD_HIGH + 23'h3000 + 23'(8 * round + list), 6'(40 + list)};
+        send(READ, line_of(region, 0), 1 + list % 4, -1, 0);
+        send(WRITE, line_of(region, 1), 1 + list % 4, -1, 0);
+      end
+      wait_idle();
+    end
+    g_write = 1000;
+    g_read = 0;
+    g_store = 0;
+    use_hot(16);
+    g_hot = 100;
+    traffic(200);
+    wait_idle();
+  endtask
+
+  // Victim choice of the pseudo-LRU tree in every set. Four lines are filled into each emptied set
+  // way by way, then each round touches them with tag stores in an order whose victim is the way
+  // touched first, and a miss must write back the line of that way. The rounds read each tree bit
+  // from the array both set and clear where it decides the victim.
+  logic [33:0] write_back_lines [$];
+  bit write_back_watch = 1'b0;
+
+  always @(posedge clk)
+    if (write_back_watch && rst_n && s_mreq_valid === 1'b1 && s_mreq_ready === 1'b1 && s_mreq_write === 1'b1)
+      write_back_lines.push_back(s_mreq_addr);
+
+  localparam logic [22:0] VICTIM_HIGH = 23'h60000;
+
+  task automatic test_victim_order();
+    logic [28:0] ways [64][4];
+    logic [33:0] offset;
+    int order [4][4];
+    bit seen [64];
+    int set;
+    order = '{'{0, 1, 2, 3}, '{1, 0, 2, 3}, '{2, 3, 0, 1}, '{3, 2, 1, 0}};
+    generator_defaults();
+    lat_min = 4;
+    lat_max = 12;
+    beat_spread = 4;
+    flush_check();
+
+    for (int way = 0; way < 4; way++) begin
+      for (set = 0; set < 64; set++) begin
+        ways[set][way] = {VICTIM_HIGH + 23'(way), 6'(set)};
+        send(READ, line_of(ways[set][way], way), 1, -1, 0);
+      end
+      wait_idle();
+    end
+
+    for (int round = 0; round < 4; round++) begin
+      for (int k = 0; k < 4; k++)
+        for (set = 0; set < 64; set++)
+          send(STORE, line_of(ways[set][order[round][k]], 8 + k), 1, int'(rnd() % 16), 0);
+      wait_idle();
+
+      write_back_lines.delete();
+      write_back_watch = 1'b1;
+      for (set = 0; set < 64; set++)
+        send(READ, line_of({VICTIM_HIGH + 23'(4 + round), 6'(set)}, 16), 1, -1, 0);
+      wait_idle();
+      write_back_watch = 1'b0;
+
+      for (set = 0; set < 64; set++)
+        seen[set] = 1'b0;
+      foreach (write_back_lines[i]) begin
+        offset = write_back_lines[i] - base;
+        set = int'(offset[5:0]);
+        if (seen[set])
+          fail($sformatf("victim round %0d: set %0d wrote back a second line, %09h", round, set, write_back_lines[i]));
+        else if (offset[28:0] !== ways[set][round])
+          fail($sformatf("victim round %0d: set %0d wrote back the tag line of region %08h, expected way %0d, region %08h",
+                         round, set, offset[28:0], round, ways[set][round]));
+        seen[set] = 1'b1;
+      end
+      if (write_back_lines.size() != 64)
+        fail($sformatf("victim round %0d: %0d write-backs, expected one in each of the 64 sets", round,
+                       write_back_lines.size()));
+      for (set = 0; set < 64; set++)
+        ways[set][round] = {VICTIM_HIGH + 23'(4 + round), 6'(set)};
+    end
+  endtask
+
   // end of run
 
   task automatic check_windows();
@@ -2911,6 +3431,7 @@
   task automatic finish_run();
     g_left = 0;
     wait_idle();
+    fault_check();
     while (cycle - last_progress_cycle < 8)
       @(posedge clk);
     #(drive_ns);
@@ -2968,6 +3489,10 @@
 
   int seed = 1;
 
+  initial
+    if (!ID_GIVEN)
+      fail("no expected ID: the bench needs the define TCE_ID");
+
   initial begin
     for (int id = 0; id < 64; id++) begin
       p_busy[id] = 1'b0;
@@ -3008,17 +3533,48 @@
     wait_cycles(4);
 
     case (test_name)
-      "workload": test_workload();
+      "workload": begin
+        fault_watch_on = 1'b1;
+        fork
+          begin
+            test_workload();
+            fault_watch_on = 1'b0;
+          end
+          fault_watch(2000);
+        join
+      end
       "fips": test_fips();
-      "miss": test_miss();
-      "tagstore": test_tagstore();
+      "miss": begin
+        test_miss();
+        test_join_types();
+      end
+      "tagstore": begin
+        test_tagstore();
+        test_victim_order();
+      end
       "writes": test_writes();
       "reads": test_reads();
       "backpressure": test_backpressure();
-      "regs": test_regs();
-      "core_reset": test_core_reset();
+      "regs": begin
+        test_regs();
+        test_realm_fault();
+      end
+      "core_reset": begin
+        test_core_reset();
+        test_fault_reset();
+        test_reset_latch();
+      end
       "reg_reset": test_reg_reset();
-      "random": test_random();
+      "random": begin
+        fault_watch_on = 1'b1;
+        fork
+          begin
+            test_random();
+            fault_watch_on = 1'b0;
+          end
+          fault_watch(300);
+        join
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -3033,3 +3589,66 @@
     end
 
 endmodule
+
+`ifdef TCE_PREDECODE
+// Each predecoded flop of the register block must equal its compare of the command registers in the
+// execute cycle and be clear in every other cycle. The flops and the command registers load at the
+// rising edge of clk, so they are compared at the falling edge, from the first edge of the core reset
+// on. The checker is bound into the block by module name, so a netlist without the block leaves it out.
+module tce_regs_predecode_check (
+  input logic        clk,
+  input logic        rst_n,
+  input logic [2:0]  core_state,
+  input logic        command_write,
+  input logic [9:0]  command_addr,
+  input logic [31:0] command_wdata,
+  input logic        id_execute,
+  input logic        realm_fault_execute,
+  input logic        clear_realm_fault
+);
+
+  localparam logic [2:0] CORE_EXECUTE = 3'd1;
+  localparam logic [9:0] WORD_ID = 10'h000;
+  localparam logic [9:0] WORD_REALM_FAULT = 10'h018;
+
+  bit armed = 1'b0;
+  logic execute;
+  logic id_compare;
+  logic fault_compare;
+  logic clear_compare;
+
+  always @(posedge clk)
+    if (rst_n === 1'b0)
+      armed = 1'b1;
+
+  always @(negedge clk)
+    if (armed) begin
+      execute = core_state === CORE_EXECUTE;
+      id_compare = execute && command_addr === WORD_ID;
+      fault_compare = execute && command_addr === WORD_REALM_FAULT;
+      clear_compare = fault_compare && command_write === 1'b1 && command_wdata[0] === 1'b1;
+      if (id_execute !== id_compare)
+        $error("id_execute is %b, the command in state %0d at %03h gives %b", id_execute, core_state,
+               {command_addr, 2'b00}, id_compare);
+      if (realm_fault_execute !== fault_compare)
+        $error("realm_fault_execute is %b, the command in state %0d at %03h gives %b", realm_fault_execute,
+               core_state, {command_addr, 2'b00}, fault_compare);
+      if (clear_realm_fault !== clear_compare)
+        $error("clear_realm_fault is %b, the command in state %0d at %03h gives %b", clear_realm_fault,
+               core_state, {command_addr, 2'b00}, clear_compare);
+    end
+
+endmodule
+
+bind tce_regs tce_regs_predecode_check u_predecode_check (
+  .clk                 (clk),
+  .rst_n               (rst_n),
+  .core_state          (core_state),
+  .command_write       (command_write),
+  .command_addr        (command_addr),
+  .command_wdata       (command_wdata),
+  .id_execute          (id_execute),
+  .realm_fault_execute (realm_fault_execute),
+  .clear_realm_fault   (clear_realm_fault)
+);
+`endif
