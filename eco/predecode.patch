--- a/rtl/tce_regs.sv
+++ b/rtl/tce_regs.sv
@@ -46,6 +46,9 @@
 
   localparam logic [31:0] BLOCK_ID = 32'h5443_4502;
 
+  // the read multiplexer keeps the release 1.2 value, and revision 2 is applied after it
+  localparam logic [31:0] BLOCK_ID_BASE = 32'h5443_4501;
+
   // the core may still latch a request level that has just fallen, so busy is trusted again only
   // this many port cycles later
   localparam logic [1:0] SETTLE_CYCLES = 2'd3;
@@ -343,14 +346,29 @@
   // realm fault
   // the flag and its realm run on the free clock, as the error flags do, and the realm is read
   // only while the flag is set, so it needs no reset
-  logic       write_realm_fault;
   logic       clear_realm_fault;
   logic       load_fault_realm;
   logic       realm_fault;
   logic [5:0] fault_realm;
 
-  assign write_realm_fault = execute & command_write & (command_addr == ADDR_REALM_FAULT[11:2]);
-  assign clear_realm_fault = write_realm_fault & command_wdata[0];
+  // the held access is compared as it is latched, so that the execute cycle reads these flops
+  // instead of decoding the command registers; each takes the core reset in its D, so none is set
+  // after a reset that lands on the latch edge
+  logic id_execute;
+  logic realm_fault_execute;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      id_execute <= 1'b0;
+      realm_fault_execute <= 1'b0;
+      clear_realm_fault <= 1'b0;
+    end else begin
+      id_execute <= latch & (held_addr == ADDR_ID[11:2]);
+      realm_fault_execute <= latch & (held_addr == ADDR_REALM_FAULT[11:2]);
+      clear_realm_fault <= latch & held_write & held_wdata[0] & (held_addr == ADDR_REALM_FAULT[11:2]);
+    end
+  end
+
   assign load_fault_realm = disabled_seen & (~realm_fault | clear_realm_fault);
 
   always_ff @(posedge clk) begin
@@ -540,7 +558,7 @@
 
   always_comb begin
     case (command_addr)
-      ADDR_ID[11:2]:           read_value = BLOCK_ID;
+      ADDR_ID[11:2]:           read_value = BLOCK_ID_BASE;
       ADDR_STATUS[11:2]:       read_value = {25'd0, pending_count};
       ADDR_ERROR[11:2]:        read_value = {30'd0, error_flags};
       ADDR_REALM_EN_LO[11:2]:  read_value = realm_en[0];
@@ -550,7 +568,6 @@
       ADDR_BASE_LO[11:2]:      read_value = carve_base[31:0];
       ADDR_BASE_HI[11:2]:      read_value = {30'd0, carve_base[33:32]};
       ADDR_KEY_REALM[11:2]:    read_value = {26'd0, key_realm};
-      ADDR_REALM_FAULT[11:2]:  read_value = {18'd0, realm_fault ? fault_realm : 6'd0, 7'd0, realm_fault};
       default:                 read_value = 32'd0;
     endcase
   end
@@ -562,10 +579,20 @@
     .gated_clk   (core_rdata_clk)
   );
 
+  // the ID bits that revision 2 changes, and REALM_FAULT, are merged after the hold of the release
+  // 1.2 read data; the predecoded flops are 0 outside the execute cycle, so the hold is kept
+  logic [31:0] read_hold;
+  logic [31:0] read_next;
+  logic        fault_read;
+
+  assign read_hold = execute ? read_value : core_rdata;
+  assign fault_read = realm_fault_execute & realm_fault;
+  assign read_next = (read_hold & ~({32{id_execute}} & BLOCK_ID_BASE & ~BLOCK_ID))
+                   | ({32{id_execute}} & BLOCK_ID & ~BLOCK_ID_BASE)
+                   | {18'd0, {6{fault_read}} & fault_realm, 7'd0, fault_read};
+
   always_ff @(posedge core_rdata_clk) begin
-    if (execute) begin
-      core_rdata <= read_value;
-    end
+    core_rdata <= read_next;
   end
 
 endmodule
