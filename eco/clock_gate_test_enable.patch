diff -ru a/rtl/part/meb_bank.sv b/rtl/part/meb_bank.sv
--- a/rtl/part/meb_bank.sv
+++ b/rtl/part/meb_bank.sv
@@ -1,7 +1,7 @@
 module meb_bank (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        capture_clk,
   input  logic        wr_en,
   input  logic [8:0]  wr_addr,
@@ -24,14 +24,14 @@
   meb_clock_gate u_write_gate (
     .clk(clk),
     .en(wr_en),
-    .test_en(test_mode),
+    .test_en(scan_en),
     .gclk(write_clk)
   );
 
   meb_clock_gate u_read_gate (
     .clk(clk),
     .en(rd_en),
-    .test_en(test_mode),
+    .test_en(scan_en),
     .gclk(read_clk)
   );
 
diff -ru a/rtl/part/meb_event_store.sv b/rtl/part/meb_event_store.sv
--- a/rtl/part/meb_event_store.sv
+++ b/rtl/part/meb_event_store.sv
@@ -1,7 +1,7 @@
 module meb_event_store (
   input  logic              clk,
   input  logic              rst_n,
-  input  logic              test_mode,
+  input  logic              scan_en,
   input  logic              win_open,
   input  logic [1:0]        win_slot,
   input  logic [15:0]       win_time,
@@ -58,14 +58,14 @@
   meb_clock_gate u_writer_gate (
     .clk(clk),
     .en(writer_active || !reset_done),
-    .test_en(test_mode),
+    .test_en(scan_en),
     .gclk(writer_clk)
   );
 
   meb_clock_gate u_reader_gate (
     .clk(clk),
     .en(reader_active || rd_start || !reset_done),
-    .test_en(test_mode),
+    .test_en(scan_en),
     .gclk(reader_clk)
   );
 
@@ -121,7 +121,7 @@
   meb_bank u_bank0 (
     .clk(clk),
     .rst_n(rst_n),
-    .test_mode(test_mode),
+    .scan_en(scan_en),
     .capture_clk(reader_clk),
     .wr_en(bank_wr_en[0]),
     .wr_addr(bank_wr_addr),
@@ -134,7 +134,7 @@
   meb_bank u_bank1 (
     .clk(clk),
     .rst_n(rst_n),
-    .test_mode(test_mode),
+    .scan_en(scan_en),
     .capture_clk(reader_clk),
     .wr_en(bank_wr_en[1]),
     .wr_addr(bank_wr_addr),
diff -ru a/rtl/part/meb_part.sv b/rtl/part/meb_part.sv
--- a/rtl/part/meb_part.sv
+++ b/rtl/part/meb_part.sv
@@ -143,28 +143,28 @@
   meb_clock_gate u_gate_capture (
     .clk(clk_core),
     .en(adc_valid || accepted || time_reset),
-    .test_en(test_mode),
+    .test_en(scan_en),
     .gclk(capture_clk)
   );
 
   meb_clock_gate u_gate_ring (
     .clk(clk_core),
     .en(ring_write || ring_copy),
-    .test_en(test_mode),
+    .test_en(scan_en),
     .gclk(ring_clk)
   );
 
   meb_clock_gate u_gate_window (
     .clk(clk_core),
     .en(window_busy || open_request),
-    .test_en(test_mode),
+    .test_en(scan_en),
     .gclk(window_clk)
   );
 
   meb_clock_gate u_gate_config (
     .clk(clk_core),
     .en(config_enable),
-    .test_en(test_mode),
+    .test_en(scan_en),
     .gclk(config_clk)
   );
 
@@ -190,7 +190,7 @@
   ) u_ring (
     .clk(ring_clk),
     .rst_n(rst_n),
-    .test_mode(test_mode),
+    .scan_en(scan_en),
     .write(ring_write),
     .copy(ring_copy),
     .write_data(sample),
@@ -276,7 +276,7 @@
   meb_event_store u_store (
     .clk(clk_core),
     .rst_n(rst_n),
-    .test_mode(test_mode),
+    .scan_en(scan_en),
     .win_open(win_open),
     .win_slot(win_slot),
     .win_time(win_time),
@@ -329,9 +329,9 @@
   );
 
   // chains are stitched after synthesis
-  logic unused_scan;
+  logic unused_test;
 
-  assign unused_scan = scan_en ^ (^scan_in);
+  assign unused_test = test_mode ^ (^scan_in);
   assign scan_out = 4'd0;
 
 endmodule
diff -ru a/rtl/part/meb_ring.sv b/rtl/part/meb_ring.sv
--- a/rtl/part/meb_ring.sv
+++ b/rtl/part/meb_ring.sv
@@ -3,7 +3,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
-  input  logic             test_mode,
+  input  logic             scan_en,
   input  logic             write,
   input  logic             copy,
   input  logic [7:0][9:0]  write_data,
@@ -34,7 +34,7 @@
     meb_clock_gate u_gate (
       .clk(clk),
       .en(write && pointer[k]),
-      .test_en(test_mode),
+      .test_en(scan_en),
       .gclk(entry_clock[k])
     );
 
diff -ru a/rtl/top/meb_cmd_fifo.sv b/rtl/top/meb_cmd_fifo.sv
--- a/rtl/top/meb_cmd_fifo.sv
+++ b/rtl/top/meb_cmd_fifo.sv
@@ -11,7 +11,7 @@
   output logic        cmd_valid,
   output logic [26:0] cmd_word,
   output logic        has_data,
-  input  logic        test_mode
+  input  logic        scan_en
 );
 
   logic [26:0] entry [8];
@@ -51,7 +51,7 @@
     meb_clock_gate u_cg (
       .clk    (wr_clk),
       .en     (entry_enable[i]),
-      .test_en(test_mode),
+      .test_en(scan_en),
       .gclk   (entry_clk[i])
     );
 
diff -ru a/rtl/top/meb_top.sv b/rtl/top/meb_top.sv
--- a/rtl/top/meb_top.sv
+++ b/rtl/top/meb_top.sv
@@ -138,7 +138,7 @@
   meb_clock_gate u_cg_cmd (
     .clk    (clk_core),
     .en     (cmd_enable),
-    .test_en(test_mode),
+    .test_en(scan_en),
     .gclk   (clk_cmd)
   );
 
@@ -153,7 +153,7 @@
     .cmd_valid  (cmd_valid),
     .cmd_word   (cmd_word),
     .has_data   (cmd_has_data),
-    .test_mode  (test_mode)
+    .scan_en    (scan_en)
   );
 
   meb_cmd_dispatch u_dispatch (
@@ -206,7 +206,7 @@
   meb_clock_gate u_cg_slot (
     .clk    (clk_core),
     .en     (slot_enable),
-    .test_en(test_mode),
+    .test_en(scan_en),
     .gclk   (clk_slot)
   );
 
@@ -262,7 +262,7 @@
   meb_clock_gate u_cg_cfg (
     .clk    (clk_core),
     .en     (cfg_enable),
-    .test_en(test_mode),
+    .test_en(scan_en),
     .gclk   (clk_cfg)
   );
 
@@ -317,7 +317,7 @@
   meb_clock_gate u_cg_merge (
     .clk    (clk_core),
     .en     (merge_enable),
-    .test_en(test_mode),
+    .test_en(scan_en),
     .gclk   (clk_merge)
   );
 
@@ -363,7 +363,7 @@
   meb_clock_gate u_cg_up (
     .clk    (clk_up),
     .en     (frame_enable),
-    .test_en(test_mode),
+    .test_en(scan_en),
     .gclk   (clk_frame)
   );
 
