diff --git a/rtl/hinterland_lwr.sv b/rtl/hinterland_lwr.sv
index 0ded198..c679b23 100644
--- a/rtl/hinterland_lwr.sv
+++ b/rtl/hinterland_lwr.sv
@@ -414,6 +414,7 @@ module hinterland_lwr (
     .est_full_i   (est_full),
     .est_record_i (est_record),
     .est_flags_i  (est_flags),
+    .shift_i      (shift),
     .est_free_o   (est_free),
     .er_req_o     (er_req),
     .er_addr_o    (er_addr),
diff --git a/rtl/lwr_report.sv b/rtl/lwr_report.sv
index 086bf4d..29d92f4 100644
--- a/rtl/lwr_report.sv
+++ b/rtl/lwr_report.sv
@@ -8,6 +8,7 @@ module lwr_report (
   input  logic        est_full_i,
   input  logic [15:0] est_record_i,
   input  logic [1:0]  est_flags_i,
+  input  logic [4:0]  shift_i,
   output logic        est_free_o,
   output logic        er_req_o,
   output logic [9:0]  er_addr_o,
@@ -128,12 +129,13 @@ module lwr_report (
 
   // BEAT FIFO
   // Written on clk_core, read on clk_cfg; each side reads the other's pointer directly, as all
-  // paths between the domains are synchronous single-cycle paths.
+  // paths between the domains are synchronous single-cycle paths. The header's shift field is
+  // the clk_cfg SHIFT register read directly: it cannot change while a record is in flight.
   logic [31:0] fifo_data_q [DEPTH];
   logic        fifo_last_q [DEPTH];
   logic [31:0] header;
 
-  assign header = {MARKER, est_record_i, 6'd0, est_flags_i};
+  assign header = {MARKER, est_record_i, 1'b0, shift_i, est_flags_i};
 
   always_ff @(posedge core_clk) begin
     if (header_write || er_rvalid_i) begin
