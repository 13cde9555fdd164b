diff --git a/tb/hinterland_lwr_tb.sv b/tb/hinterland_lwr_tb.sv
index 25ddd93..90ea3f5 100644
--- a/tb/hinterland_lwr_tb.sv
+++ b/tb/hinterland_lwr_tb.sv
@@ -1,5 +1,12 @@
 `timescale 1ns/1ps
 
+// CASE FOLDER
+// The case files are read from this folder, relative to the project's root where the bench runs.
+// A build for another set of cases names their folder with -DLWR_CASES="folder".
+`ifndef LWR_CASES
+`define LWR_CASES "tests/cases"
+`endif
+
 module hinterland_lwr_tb;
 
   import lwr_pkg::KERNEL_TAPS;
@@ -24,6 +31,9 @@ module hinterland_lwr_tb;
   localparam int ERR = 1;
   localparam int CUT = 2;
 
+  localparam string CASES = `LWR_CASES;
+  localparam logic [4:0] SHIFT_RESET = 5'd8;
+
   localparam int READY_HIGH = 0;
   localparam int READY_LOW = 1;
   localparam int READY_RANDOM = 2;
@@ -179,9 +189,10 @@ module hinterland_lwr_tb;
     string path;
     logic [9:0] state;
     case_name = name;
-    check_file("tests/cases/table.hex");
-    $readmemh("tests/cases/table.hex", table_words);
-    path = {"tests/cases/", name, ".params.hex"};
+    path = {CASES, "/table.hex"};
+    check_file(path);
+    $readmemh(path, table_words);
+    path = {CASES, "/", name, ".params.hex"};
     check_file(path);
     for (int i = 0; i < 32; i++) params[i] = 32'hffff_ffff;
     $readmemh(path, params);
@@ -200,13 +211,16 @@ module hinterland_lwr_tb;
     end
     case_shift = params[12][4:0];
     for (int t = 0; t < KERNEL_TAPS; t++) case_kernel[t] = params[14 + t][15:0];
-    path = {"tests/cases/", name, ".expect.hex"};
+    path = {CASES, "/", name, ".expect.hex"};
     check_file(path);
     for (int i = 0; i < MAX_RECORDS * WORDS; i++) expect_words[i] = 32'h0bad_0bad;
     $readmemh(path, expect_words);
     for (int r = 0; r < case_records; r++) begin
       if (expect_words[r * WORDS][31:8] != {8'ha5, r[15:0]} || expect_words[r * WORDS + WORDS - 1] == 32'h0bad_0bad)
         fail($sformatf("case %s: record %0d of the expected report is malformed", name, r));
+      if (expect_words[r * WORDS][7:2] != {1'b0, case_shift})
+        fail($sformatf("case %s: record %0d of the expected report has header %08h, not SHIFT %0d in bits [6:2]", name,
+                       r, expect_words[r * WORDS], case_shift));
     end
     state = 10'h3ff;
     for (int c = 0; c < CHIPS; c++) begin
@@ -324,6 +338,9 @@ module hinterland_lwr_tb;
   logic s_ack = 1'b0;
   logic s_err = 1'b0;
   logic [31:0] s_rdata = 32'd0;
+  // The SHIFT value that every header must carry: the last write answered without error, and the
+  // reset value from the edge where rst_cfg_n takes effect.
+  logic [4:0] shift_set = SHIFT_RESET;
 
   function automatic void reg_monitor();
     longint k;
@@ -339,6 +356,7 @@ module hinterland_lwr_tb;
       if ((s_err || request_we) && s_rdata != 32'd0)
         fail($sformatf("reg_rdata_o is %08h with a write or an error response (address %03h)", s_rdata, request_addr));
       host_status = s_err ? ERR : OK;
+      if (!s_err && request_we && request_addr == ADDR_SHIFT) shift_set = request_wdata[4:0];
       host_rdata = s_rdata;
       host_latency = int'(k - request_edge);
       host_done = 1'b1;
@@ -350,6 +368,7 @@ module hinterland_lwr_tb;
         fail($sformatf("no reg_ack_o within 12 cycles of the request to %03h", request_addr));
     end
     if (k >= cfg_fall + 2 && k <= cfg_rise + 2) begin
+      shift_set = SHIFT_RESET;
       if (request_open) begin
         request_open = 1'b0;
         host_status = CUT;
@@ -410,8 +429,12 @@ module hinterland_lwr_tb;
     end
     if (closing) fail("closing beat without rst_core_n");
     if (beat_index < 0) begin
-      if (s_data[31:24] != 8'ha5 || s_data[7:2] != 6'd0)
+      if (s_data[31:24] != 8'ha5)
         fail($sformatf("header %08h is malformed", s_data));
+      if (s_data[7] != 1'b0)
+        fail($sformatf("header %08h has bit 7 set", s_data));
+      if (s_data[6:2] != shift_set)
+        fail($sformatf("header %08h carries %0d in bits [6:2], SHIFT is %0d", s_data, s_data[6:2], shift_set));
       if (s_last) fail("rpt_last_o on a header");
       if (abort_state != 1 && core_edges < header_from)
         fail($sformatf("header %08h only %0d clk_core cycles after a reset", s_data, core_edges - header_from + 17 * CHIPS));
@@ -639,8 +662,12 @@ module hinterland_lwr_tb;
     for (int k = 0; k < WORDS; k++) reg_expect(ADDR_TABLE + 12'(k), table_words[k]);
   endtask
 
-  task automatic load_kernel();
+  task automatic load_taps();
     for (int t = 0; t < KERNEL_TAPS; t++) reg_write(ADDR_KERNEL + 12'(t), {16'd0, case_kernel[t]}, OK);
+  endtask
+
+  task automatic load_kernel();
+    load_taps();
     reg_write(ADDR_SHIFT, {27'd0, case_shift}, OK);
   endtask
 
@@ -1354,6 +1381,34 @@ module hinterland_lwr_tb;
     restart_after(1'b0, 1'b1);
   endtask
 
+  // rst_cfg_n alone in the middle of a record run at the case's SHIFT (7 for drops), then a
+  // record with only the taps loaded: SHIFT reads its reset value 8, and the record's header and
+  // data equal the case at that shift.
+  task automatic shift_after_cfg_reset();
+    int latency;
+    int previous;
+    ready_mode = READY_RANDOM;
+    reg_expect(ADDR_SHIFT, {27'd0, case_shift});
+    if (case_shift == SHIFT_RESET) fail($sformatf("case %s runs at the reset value of SHIFT", case_name));
+    start(latency);
+    wait_core_until(chip_start_edge + random_range(500, 2 * RECORD_CYCLES));
+    repeat (random_range(0, 3)) @(negedge clk_smp);
+    $display("rst_cfg_n at clk_core cycle %0d of a record start with SHIFT %0d", core_edges - chip_start_edge,
+             case_shift);
+    reset_pulse(1'b0, 1'b1);
+    wait_release(1'b0, 1'b1);
+    reg_expect(ADDR_SHIFT, {27'd0, SHIFT_RESET});
+    open_case("shift8");
+    if (case_shift != SHIFT_RESET) fail($sformatf("case shift8 runs at SHIFT %0d", case_shift));
+    load_taps();
+    previous = records_complete;
+    start(latency);
+    finish_records(1, previous + 1);
+    if (record_numbers.size() != previous + 1 || record_numbers[previous] != 0)
+      fail("expected record 0 alone after rst_cfg_n");
+    $display("record 0 after rst_cfg_n carries SHIFT %0d", SHIFT_RESET);
+  endtask
+
   task automatic test_reset(bit core, bit cfg);
     int latency;
     logic [31:0] rdata;
@@ -1395,6 +1450,8 @@ module hinterland_lwr_tb;
     if (core && cfg) random_state_resets(2, 3, RANDOM_RESETS);
     else random_state_resets(core ? 0 : 1, core ? 0 : 1, RANDOM_RESETS);
     record_after_resets();
+    // SHIFT AFTER RST_CFG_N
+    if (cfg && !core) shift_after_cfg_reset();
   endtask
 
   // RUN: RESET_RANDOM
@@ -1724,6 +1781,29 @@ module hinterland_lwr_tb;
     end
   endtask
 
+  // SHIFT set to 0, 31 and its reset value 8 between records: before each write the ranger is
+  // stopped and idle, and each record is compared with the case of its shift, one scene at the
+  // three values.
+  task automatic shift_between_records();
+    string names [3];
+    int latency;
+    int previous;
+    names = '{"shift0", "shift31", "shift8"};
+    foreach (names[i]) begin
+      open_case(names[i]);
+      reg_expect(ADDR_CTRL, 32'd0);
+      reg_expect(ADDR_STATUS, 32'd0);
+      reg_write(ADDR_SHIFT, {27'd0, case_shift}, OK);
+      reg_expect(ADDR_SHIFT, {27'd0, case_shift});
+      previous = records_complete;
+      start(latency);
+      finish_records(1, previous + 1);
+      if (record_numbers.size() != previous + 1 || record_numbers[previous] != 0)
+        fail($sformatf("case %s: expected record 0 alone", names[i]));
+      $display("SHIFT %0d between records: record 0 of case %s received", case_shift, names[i]);
+    end
+  endtask
+
   task automatic test_stop_start();
     int latency;
     longint drive;
@@ -1744,6 +1824,8 @@ module hinterland_lwr_tb;
     reg_expect(ADDR_RECORDS, 32'd2);
     stop_at_record_end(lead);
     reg_expect(ADDR_RECORDS, 32'd4);
+    shift_between_records();
+    reg_expect(ADDR_RECORDS, 32'd7);
   endtask
 
   // RUN: ABORT_LAST
@@ -1916,7 +1998,7 @@ module hinterland_lwr_tb;
       "reset_cfg", "reset_both": budget = 1_000_000;
       "single": budget = 260_000;
       "abort_last": budget = 160_000;
-      "stop_start": budget = 300_000;
+      "stop_start": budget = 450_000;
       "reset_random": budget = 1_500_000;
       default: budget = 140_000;
     endcase
