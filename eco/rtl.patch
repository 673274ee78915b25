diff -ru a/rtl/tce.sv b/rtl/tce.sv
--- a/rtl/tce.sv
+++ b/rtl/tce.sv
@@ -125,6 +125,8 @@
   logic [6:0]   pending_count;
   logic         err_id_reuse;
   logic         err_bad_type;
+  logic         disabled_seen;
+  logic [5:0]   disabled_realm;
   logic         key_we;
   logic [5:0]   key_wr_realm;
   logic [127:0] key_wr_data;
@@ -180,7 +182,9 @@
     .flush_done     (flush_done),
     .pending_count  (pending_count),
     .err_id_reuse   (err_id_reuse),
-    .err_bad_type   (err_bad_type)
+    .err_bad_type   (err_bad_type),
+    .disabled_seen  (disabled_seen),
+    .disabled_realm (disabled_realm)
   );
 
   tce_tweak #(
@@ -271,6 +275,8 @@
     .pending_count  (pending_count),
     .err_id_reuse   (err_id_reuse),
     .err_bad_type   (err_bad_type),
+    .disabled_seen  (disabled_seen),
+    .disabled_realm (disabled_realm),
     .key_we         (key_we),
     .key_wr_realm   (key_wr_realm),
     .key_wr_data    (key_wr_data)
diff -ru a/rtl/tce_cache.sv b/rtl/tce_cache.sv
--- a/rtl/tce_cache.sv
+++ b/rtl/tce_cache.sv
@@ -58,7 +58,10 @@
   output logic         flush_done,
   output logic [6:0]   pending_count,
   output logic         err_id_reuse,
-  output logic         err_bad_type
+  output logic         err_bad_type,
+
+  output logic         disabled_seen,
+  output logic [5:0]   disabled_realm
 );
 
   // ingress register
@@ -366,7 +369,9 @@
     .rd_admit       (rd_admit),
     .rd_admit_id    (rd_admit_id),
     .ts_free        (ts_free),
-    .ts_free_id     (ts_free_id)
+    .ts_free_id     (ts_free_id),
+    .disabled_seen  (disabled_seen),
+    .disabled_realm (disabled_realm)
   );
 
   tce_mem_port u_mem_port (
diff -ru a/rtl/tce_check.sv b/rtl/tce_check.sv
--- a/rtl/tce_check.sv
+++ b/rtl/tce_check.sv
@@ -32,7 +32,10 @@
   input  logic [5:0]  rd_admit_id,
 
   output logic        ts_free,
-  output logic [5:0]  ts_free_id
+  output logic [5:0]  ts_free_id,
+
+  output logic        disabled_seen,
+  output logic [5:0]  disabled_realm
 );
 
   localparam logic [1:0] TYPE_READ  = 2'd0;
@@ -95,6 +98,10 @@
     wq_realm     <= s2_realm;
   end
 
+  // a lookup that ends with the disabled verdict, for the register map
+  assign disabled_seen  = s2_done & s2_disabled;
+  assign disabled_realm = s2_realm;
+
   assign n_wv_valid = s3_valid;
   assign wq_push    = s3_valid & (s3_type == TYPE_WRITE);
   assign wq_id      = n_wv_id;
diff -ru a/rtl/tce_regs.sv b/rtl/tce_regs.sv
--- a/rtl/tce_regs.sv
+++ b/rtl/tce_regs.sv
@@ -21,6 +21,8 @@
   input  logic [6:0]   pending_count,
   input  logic         err_id_reuse,
   input  logic         err_bad_type,
+  input  logic         disabled_seen,
+  input  logic [5:0]   disabled_realm,
   output logic         key_we,
   output logic [5:0]   key_wr_realm,
   output logic [127:0] key_wr_data
@@ -40,8 +42,9 @@
   localparam logic [11:0] ADDR_KEY1         = 12'h044;
   localparam logic [11:0] ADDR_KEY2         = 12'h048;
   localparam logic [11:0] ADDR_KEY3         = 12'h04C;
+  localparam logic [11:0] ADDR_REALM_FAULT  = 12'h060;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5443_4501;
+  localparam logic [31:0] BLOCK_ID = 32'h5443_4502;
 
   // the core may still latch a request level that has just fallen, so busy is trusted again only
   // this many port cycles later
@@ -337,6 +340,31 @@
     end
   end
 
+  // realm fault
+  // the flag and its realm run on the free clock, as the error flags do, and the realm is read
+  // only while the flag is set, so it needs no reset
+  logic       write_realm_fault;
+  logic       clear_realm_fault;
+  logic       load_fault_realm;
+  logic       realm_fault;
+  logic [5:0] fault_realm;
+
+  assign write_realm_fault = execute & command_write & (command_addr == ADDR_REALM_FAULT[11:2]);
+  assign clear_realm_fault = write_realm_fault & command_wdata[0];
+  assign load_fault_realm = disabled_seen & (~realm_fault | clear_realm_fault);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      realm_fault <= 1'b0;
+    end else begin
+      realm_fault <= (realm_fault & ~clear_realm_fault) | disabled_seen;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    fault_realm <= load_fault_realm ? disabled_realm : fault_realm;
+  end
+
   // key realm
   logic [5:0] key_realm;
 
@@ -522,6 +550,7 @@
       ADDR_BASE_LO[11:2]:      read_value = carve_base[31:0];
       ADDR_BASE_HI[11:2]:      read_value = {30'd0, carve_base[33:32]};
       ADDR_KEY_REALM[11:2]:    read_value = {26'd0, key_realm};
+      ADDR_REALM_FAULT[11:2]:  read_value = {18'd0, realm_fault ? fault_realm : 6'd0, 7'd0, realm_fault};
       default:                 read_value = 32'd0;
     endcase
   end
