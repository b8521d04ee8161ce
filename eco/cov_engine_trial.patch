Top trial ECO: REVISION 1.2, and a third stage after each request
synchronizer of the core side of the APB handshakes. The engine bench
expects the new code.

--- a/rtl/cov_pkg.sv
+++ b/rtl/cov_pkg.sv
@@ -24,6 +24,6 @@
   // REVISION register: engine code, major, minor
   localparam logic [15:0] ENGINE_CODE = 16'h0c0e;
   localparam logic [7:0] REVISION_MAJOR = 8'd1;
-  localparam logic [7:0] REVISION_MINOR = 8'd1;
+  localparam logic [7:0] REVISION_MINOR = 8'd2;
 
 endpackage
--- a/rtl/cov_apb_core.sv
+++ b/rtl/cov_apb_core.sv
@@ -71,13 +71,30 @@
     .q(clear_request_sync)
   );
 
+  // third stage of each request synchronizer
+  logic cfg_request_late;
+  logic snap_request_late;
+  logic clear_request_late;
+
+  always_ff @(posedge clk) begin
+    if (!handshake_clear_n) begin
+      cfg_request_late <= 1'b0;
+      snap_request_late <= 1'b0;
+      clear_request_late <= 1'b0;
+    end else begin
+      cfg_request_late <= cfg_request_sync;
+      snap_request_late <= snap_request_sync;
+      clear_request_late <= clear_request_sync;
+    end
+  end
+
   logic cfg_load;
   logic snap_load;
   logic clear_now;
 
-  assign cfg_load = cfg_request_sync ^ cfg_acknowledge;
-  assign snap_load = snap_request_sync ^ snap_acknowledge;
-  assign clear_now = clear_request_sync ^ clear_acknowledge;
+  assign cfg_load = cfg_request_late ^ cfg_acknowledge;
+  assign snap_load = snap_request_late ^ snap_acknowledge;
+  assign clear_now = clear_request_late ^ clear_acknowledge;
 
   always_ff @(posedge clk) begin
     if (!handshake_clear_n) begin
@@ -86,9 +103,9 @@
       clear_acknowledge <= 1'b0;
       cfg_valid <= 1'b0;
     end else begin
-      cfg_acknowledge <= cfg_request_sync;
-      snap_acknowledge <= snap_request_sync;
-      clear_acknowledge <= clear_request_sync;
+      cfg_acknowledge <= cfg_request_late;
+      snap_acknowledge <= snap_request_late;
+      clear_acknowledge <= clear_request_late;
       if (cfg_load) begin
         cfg_valid <= 1'b1;
       end
--- a/tb/cov_engine_tb.sv
+++ b/tb/cov_engine_tb.sv
@@ -36,9 +36,9 @@
   localparam logic [31:0] RESET_BIN_LIMIT = 32'd256;
   localparam logic [31:0] RESET_BATCH_LIMIT = 32'd65535;
 
-  // REVISION of release 1.1 (specification, APB registers): engine code 0x0C0E in [31:16],
-  // major 1 in [15:8], minor 1 in [7:0]. It comes from tie cells, not from registers.
-  localparam logic [31:0] REVISION = 32'h0c0e_0101;
+  // REVISION of the trial (specification, APB registers): engine code 0x0C0E in [31:16],
+  // major 1 in [15:8], minor 2 in [7:0]. It comes from tie cells, not from registers.
+  localparam logic [31:0] REVISION = 32'h0c0e_0102;
 
   // cov_ready patterns
   localparam int READY_HIGH = 0;
