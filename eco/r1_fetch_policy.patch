diff -ruN a/rtl/kdu_cfg_regs.sv b/rtl/kdu_cfg_regs.sv
--- a/rtl/kdu_cfg_regs.sv	2026-12-20 11:09:56.281559074 +0000
+++ b/rtl/kdu_cfg_regs.sv	2026-12-20 11:10:03.516631385 +0000
@@ -24,6 +24,8 @@
 
   // Settings
   output logic [THREADS-1:0]     thread_enable,
+  output logic [THREADS-1:0]     no_demote,
+  output logic [THREADS-1:0]     no_l2_hold,
   output logic [THREADS*4-1:0]   lcb_threshold,
   output logic [THREADS*7-1:0]   iq_reserve,
   output logic [THREADS*7-1:0]   iq_cap,
@@ -37,6 +39,7 @@
 
   localparam logic [8:0] TAGS = 9'(PREGS - 128);
   localparam logic [15:0] BLOCK_ID = 16'h4B44;
+  localparam logic [3:0] REVISION = 4'd1;
 
   // Address groups, bits 7:4 of the address
   localparam int THREAD_CFG = 0;
@@ -62,6 +65,8 @@
     logic [4:0] group_write;
     logic [4:0] group_clk;
     logic       enable_q;
+    logic       no_demote_q;
+    logic       no_l2_hold_q;
     logic [3:0] threshold_q;
     logic [6:0] iq_reserve_q;
     logic [6:0] iq_cap_q;
@@ -90,9 +95,13 @@
     always_ff @(posedge group_clk[THREAD_CFG]) begin
       if (!rst_n) begin
         enable_q <= 1'b1;
+        no_demote_q <= 1'b0;
+        no_l2_hold_q <= 1'b0;
         threshold_q <= 4'd4;
       end else begin
         enable_q <= write_data[0];
+        no_demote_q <= write_data[1];
+        no_l2_hold_q <= write_data[2];
         threshold_q <= write_data[7:4];
       end
     end
@@ -138,6 +147,8 @@
     end
 
     assign thread_enable[thread] = enable_q;
+    assign no_demote[thread] = no_demote_q;
+    assign no_l2_hold[thread] = no_l2_hold_q;
     assign lcb_threshold[thread*4 +: 4] = threshold_q;
     assign iq_reserve[thread*7 +: 7] = iq_reserve_q;
     assign iq_cap[thread*7 +: 7] = iq_cap_q;
@@ -158,6 +169,8 @@
       case (int'(address[7:4]))
         THREAD_CFG: begin
           read_data[0] = thread_enable[thread];
+          read_data[1] = no_demote[thread];
+          read_data[2] = no_l2_hold[thread];
           read_data[7:4] = lcb_threshold[thread*4 +: 4];
         end
         IQ_SHARE: begin
@@ -195,6 +208,7 @@
     end
     if (address == ID) begin
       read_data[8:0] = 9'(PREGS);
+      read_data[15:12] = REVISION;
       read_data[31:16] = BLOCK_ID;
     end
   end
diff -ruN a/rtl/kdu_thread_select.sv b/rtl/kdu_thread_select.sv
--- a/rtl/kdu_thread_select.sv	2026-12-20 11:09:56.282222635 +0000
+++ b/rtl/kdu_thread_select.sv	2026-12-20 11:10:03.516057375 +0000
@@ -32,6 +32,8 @@
 
   // Configuration
   input  logic [THREADS-1:0]     thread_enable,
+  input  logic [THREADS-1:0]     no_demote,
+  input  logic [THREADS-1:0]     no_l2_hold,
   input  logic [THREADS*4-1:0]   lcb_threshold,
 
   output logic [3:0]             fetch_tid,
@@ -106,9 +108,9 @@
 
   always_comb begin
     for (int thread = 0; thread < THREADS; thread++) begin
-      eligible[thread] = thread_enable[thread] && !l2_miss[thread]
+      eligible[thread] = thread_enable[thread] && !(l2_miss[thread] && !no_l2_hold[thread])
                       && lcb_count[thread*4 +: 4] <= lcb_threshold[thread*4 +: 4];
-      demoted[thread] = l1d_miss[thread];
+      demoted[thread] = l1d_miss[thread] && !no_demote[thread];
     end
   end
 
diff -ruN a/rtl/khella_du.sv b/rtl/khella_du.sv
--- a/rtl/khella_du.sv	2026-12-20 11:09:56.282327283 +0000
+++ b/rtl/khella_du.sv	2026-12-20 11:10:03.515798093 +0000
@@ -227,6 +227,8 @@
   logic [3:0]                 kill_count;
 
   logic [THREADS-1:0]         thread_enable;
+  logic [THREADS-1:0]         no_demote;
+  logic [THREADS-1:0]         no_l2_hold;
   logic [THREADS*4-1:0]       lcb_threshold;
   logic [THREADS*7-1:0]       iq_reserve;
   logic [THREADS*7-1:0]       iq_cap;
@@ -418,6 +420,8 @@
     .l2_miss          (l2_miss_q),
     .lcb_count        (lcb_count_q),
     .thread_enable    (thread_enable),
+    .no_demote        (no_demote),
+    .no_l2_hold       (no_l2_hold),
     .lcb_threshold    (lcb_threshold),
     .fetch_tid        (fetch_tid),
     .fetch_valid      (fetch_valid)
@@ -460,6 +464,8 @@
     .int_free_count (fl_int_count),
     .fp_free_count  (fl_fp_count),
     .thread_enable  (thread_enable),
+    .no_demote      (no_demote),
+    .no_l2_hold     (no_l2_hold),
     .lcb_threshold  (lcb_threshold),
     .iq_reserve     (iq_reserve),
     .iq_cap         (iq_cap),
