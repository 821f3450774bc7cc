diff -ruN a/rtl/kdu_cfg_regs.sv b/rtl/kdu_cfg_regs.sv
--- a/rtl/kdu_cfg_regs.sv
+++ b/rtl/kdu_cfg_regs.sv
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
--- a/rtl/kdu_thread_select.sv
+++ b/rtl/kdu_thread_select.sv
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
--- a/rtl/khella_du.sv
+++ b/rtl/khella_du.sv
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
diff -ruN a/tb/kdu_ref_model.sv b/tb/kdu_ref_model.sv
--- a/tb/kdu_ref_model.sv
+++ b/tb/kdu_ref_model.sv
@@ -37,6 +37,15 @@
   localparam int REG_USE_B = 8'h60;
   localparam int REG_FREE = 8'h70;
   localparam int REG_ID = 8'h7F;
+  localparam int REVISION = 1;
+
+  // THREAD_CFG writes whose access edge the fetch picks narrow down
+  localparam int WRITES = 8;
+  localparam int EDGES = 256;
+  localparam int WR_NONE = 0;
+  localparam int WR_OPEN = 1;
+  localparam int WR_BLIND = 2;
+  localparam int WR_DONE = 3;
 
   class kdu_ref_model;
 
@@ -150,6 +159,7 @@
     int hist_cyc [HIST];
     int starve [4];
     int last_ret [4];
+    int sq_reclaimed [4];
 
     // Resource use, with decrements whose arrival in the block is uncertain
     int use_alloc [4][COUNTS];
@@ -181,6 +191,9 @@
     int sn_fhi [HIST][4];
     logic [3:0] sn_elig [HIST];
     logic [3:0] sn_dem [HIST];
+    logic [3:0] sn_elig_new [HIST];
+    logic [3:0] sn_dem_new [HIST];
+    int sn_write [HIST][4];
     bit sn_unsure [HIST];
     int sn_disp [HIST][4];
     int pk_cyc [HIST];
@@ -188,6 +201,23 @@
     logic [3:0] pk_tid [HIST];
     bit hyp_alive [16];
     int fetch_checked;
+    int fetch_skipped;
+
+    // A THREAD_CFG write lands at a clk edge that the ports do not show. Edge w ends cycle w, and the
+    // picks follow the new value from cycle w + 2. Each candidate edge keeps the rotation hypotheses
+    // that fit it, and the picks must leave at least one.
+    int wr_serial;
+    int wr_state [WRITES];
+    int wr_id [WRITES];
+    int wr_addr [WRITES];
+    int wr_old [WRITES];
+    bit wr_old_known [WRITES];
+    int wr_new [WRITES];
+    int wr_lo [WRITES];
+    int wr_hi [WRITES];
+    logic [15:0] wr_fit [WRITES][EDGES];
+    int wr_edge_lo [WRITES];
+    int wr_edge_hi [WRITES];
     bit event_slack;
 
     // Flush requests
@@ -220,6 +250,8 @@
     int stat_mispredicts;
     int stat_holds;
     int stat_flush_req;
+    int stat_demote_ignored;
+    int stat_hold_ignored;
 
     function new(int pregs_value);
       pregs = pregs_value;
@@ -234,6 +266,8 @@
       next_rowrec = 0;
       in_reset = 1;
       first_cycle = NEVER;
+      wr_serial = 0;
+      for (int s = 0; s < WRITES; s++) wr_state[s] = WR_NONE;
       for (int a = 0; a < 256; a++) begin
         reg_val[a] = reg_default(a);
         reg_alt[a] = reg_val[a];
@@ -275,7 +309,7 @@
     endfunction
 
     function int reg_mask(int a);
-      if (a >= REG_THREAD && a < REG_THREAD + 4) return 32'h0000_00F1;
+      if (a >= REG_THREAD && a < REG_THREAD + 4) return 32'h0000_00F7;
       if (a >= REG_IQ && a < REG_IQ + 4) return 32'h007F_007F;
       if (a >= REG_INT && a < REG_INT + 4) return 32'h01FF_01FF;
       if (a >= REG_FP && a < REG_FP + 4) return 32'h01FF_01FF;
@@ -300,10 +334,6 @@
       return reg_get(REG_THREAD + t, variant) & 1;
     endfunction
 
-    function int cfg_lcb(int t, int variant);
-      return (reg_get(REG_THREAD + t, variant) >> 4) & 15;
-    endfunction
-
     function void refresh_cfg();
       if (!cfg_dirty && cfg_cycle_seen == cycle) return;
       for (int v = 0; v < 2; v++) begin
@@ -330,16 +360,10 @@
       return ccap[variant != 0][r][t];
     endfunction
 
-    function bit thread_cfg_unsure();
-      for (int t = 0; t < 4; t++) begin
-        if (reg_unsure(REG_THREAD + t)) return 1;
-      end
-      return 0;
-    endfunction
-
     // A write is in doubt from the request until shortly after its acknowledge
     function void reg_write_start(int a, int data);
       if (!reg_writable(a)) return;
+      if (a < REG_THREAD + 4) write_open(a, data & reg_mask(a));
       cfg_dirty = 1;
       reg_alt[a] = data & reg_mask(a);
       reg_amb_until[a] = NEVER;
@@ -347,6 +371,7 @@
 
     function void reg_write_done(int a, int data);
       if (!reg_writable(a)) return;
+      if (a < REG_THREAD + 4) write_acked(a);
       cfg_dirty = 1;
       reg_alt[a] = reg_val[a];
       reg_val[a] = data & reg_mask(a);
@@ -356,6 +381,7 @@
     // A register-port reset may or may not have let the write land
     function void reg_write_lost(int a, int data);
       if (!reg_writable(a)) return;
+      if (a < REG_THREAD + 4) write_blind(a);
       cfg_dirty = 1;
       reg_alt[a] = data & reg_mask(a);
       reg_amb_until[a] = NEVER;
@@ -368,6 +394,143 @@
       if (value == reg_alt[a]) reg_val[a] = reg_alt[a];
       reg_alt[a] = reg_val[a];
       reg_amb_until[a] = -1;
+      if (a < REG_THREAD + 4) write_resolved(a);
+    endfunction
+
+    // THREAD_CFG writes
+
+    function int write_slot(int a);
+      int best;
+      best = -1;
+      for (int s = 0; s < WRITES; s++) begin
+        if (wr_state[s] != WR_NONE && wr_state[s] != WR_DONE && wr_addr[s] == a && (best < 0 || wr_id[s] > wr_id[best])) best = s;
+      end
+      return best;
+    endfunction
+
+    // The request rose in this cycle or later, so the access edge cannot end an earlier cycle
+    function void write_open(int a, int data);
+      int s;
+      s = wr_serial % WRITES;
+      wr_id[s] = wr_serial;
+      wr_serial++;
+      wr_addr[s] = a;
+      wr_old[s] = reg_val[a];
+      wr_old_known[s] = reg_amb_until[a] != NEVER;
+      wr_new[s] = data;
+      wr_lo[s] = cycle;
+      wr_hi[s] = NEVER;
+      wr_edge_lo[s] = -1;
+      wr_edge_hi[s] = -1;
+      wr_state[s] = wr_old_known[s] ? WR_OPEN : WR_BLIND;
+      for (int i = 0; i < EDGES; i++) wr_fit[s][i] = 16'hFFFF;
+    endfunction
+
+    // The acknowledge is seen, so the edge lies in this cycle at the latest
+    function void write_acked(int a);
+      int s;
+      s = write_slot(a);
+      if (s < 0 || wr_state[s] != WR_OPEN) return;
+      wr_hi[s] = cycle;
+      if (wr_hi[s] - wr_lo[s] >= EDGES) wr_state[s] = WR_BLIND;
+      for (int i = 0; i < EDGES; i++) begin
+        if (wr_lo[s] + i > wr_hi[s]) wr_fit[s][i] = '0;
+      end
+    endfunction
+
+    function void write_blind(int a);
+      int s;
+      s = write_slot(a);
+      if (s >= 0) wr_state[s] = WR_BLIND;
+    endfunction
+
+    // A read settled an interrupted write
+    function void write_resolved(int a);
+      int s;
+      s = write_slot(a);
+      if (s < 0 || wr_state[s] != WR_BLIND) return;
+      wr_new[s] = reg_val[a];
+      wr_state[s] = WR_DONE;
+    endfunction
+
+    // THREAD_CFG of thread t after the edge that ends edge_cycle, without and with the write that may
+    // have landed by then (its edge w is never below wr_lo)
+    function void thread_cfg_pair(int t, int edge_cycle, output int old_value, output int new_value, output int id, output bit unsure);
+      int best;
+      int next;
+      best = -1;
+      next = -1;
+      id = -1;
+      unsure = 0;
+      for (int s = 0; s < WRITES; s++) begin
+        if (wr_state[s] == WR_NONE || wr_addr[s] != REG_THREAD + t) continue;
+        if (wr_lo[s] <= edge_cycle) begin
+          if (best < 0 || wr_id[s] > wr_id[best]) best = s;
+        end else begin
+          if (next < 0 || wr_id[s] < wr_id[next]) next = s;
+        end
+      end
+      if (best >= 0) begin
+        old_value = wr_old[best];
+        new_value = wr_new[best];
+        if (wr_state[best] == WR_DONE) old_value = new_value;
+        else if (wr_state[best] == WR_OPEN) id = wr_id[best];
+        else unsure = 1;
+      end else if (next >= 0) begin
+        old_value = wr_old[next];
+        new_value = old_value;
+        unsure = !wr_old_known[next];
+      end else begin
+        old_value = reg_val[REG_THREAD + t];
+        new_value = old_value;
+        unsure = reg_unsure(REG_THREAD + t);
+      end
+    endfunction
+
+    function bit thread_eligible(int value, logic l2, int lcb);
+      return value[0] && !(l2 && !value[2]) && lcb <= value[7:4];
+    endfunction
+
+    // Where the surviving candidate edges of write s lie against the picks of cycle y: 0 all before
+    // (the picks follow the new value), 1 all after, 2 both, 3 none left
+    function int write_side(int s, int y);
+      int first;
+      int last;
+      first = -1;
+      last = -1;
+      for (int i = 0; i < EDGES; i++) begin
+        if (wr_fit[s][i] == 0) continue;
+        if (first < 0) first = wr_lo[s] + i;
+        last = wr_lo[s] + i;
+      end
+      if (first < 0) return 3;
+      if (last <= y - 2) return 0;
+      if (first > y - 2) return 1;
+      return 2;
+    endfunction
+
+    function void write_finish(int s);
+      wr_edge_lo[s] = -1;
+      wr_edge_hi[s] = -1;
+      for (int i = 0; i < EDGES; i++) begin
+        if (wr_fit[s][i] == 0) continue;
+        if (wr_edge_lo[s] < 0) wr_edge_lo[s] = wr_lo[s] + i;
+        wr_edge_hi[s] = wr_lo[s] + i;
+      end
+      wr_state[s] = WR_DONE;
+      wr_old[s] = wr_new[s];
+    endfunction
+
+    // For the bench: the access edges of write id that fit every pick, once they are known
+    function bit write_edges(int id, output int first, output int last);
+      int s;
+      s = id % WRITES;
+      first = -1;
+      last = -1;
+      if (wr_id[s] != id || wr_state[s] != WR_DONE) return 0;
+      first = wr_edge_lo[s];
+      last = wr_edge_hi[s];
+      return first >= 0;
     endfunction
 
     function int total_of(int r);
@@ -384,7 +547,7 @@
         return 1;
       end
       if (a == REG_ID) begin
-        value = (32'h4B44 << 16) | pregs;
+        value = (32'h4B44 << 16) | (REVISION << 12) | pregs;
         return 1;
       end
       t = a & 3;
@@ -423,6 +586,16 @@
     function void core_reset_assert();
       in_reset = 1;
       cfg_dirty = 1;
+      // A write still waiting for its acknowledge lands on the reset value after the reset
+      for (int s = 0; s < WRITES; s++) begin
+        if (wr_state[s] == WR_OPEN && wr_hi[s] == NEVER) begin
+          wr_old[s] = reg_default(wr_addr[s]);
+          wr_lo[s] = NEVER;
+          for (int i = 0; i < EDGES; i++) wr_fit[s][i] = 16'hFFFF;
+        end else if (wr_state[s] != WR_BLIND) begin
+          wr_state[s] = WR_NONE;
+        end
+      end
       for (int a = 0; a < 256; a++) begin
         if (reg_writable(a)) begin
           if (reg_amb_until[a] == NEVER) begin
@@ -438,6 +611,9 @@
 
     function void core_reset_release(int first);
       first_cycle = first;
+      for (int s = 0; s < WRITES; s++) begin
+        if (wr_state[s] == WR_OPEN && wr_lo[s] == NEVER) wr_lo[s] = first - 1;
+      end
     endfunction
 
     function void reset_state();
@@ -453,6 +629,7 @@
         hold_id[t] = -1;
         last_flush[t] = -100;
         last_open[t] = -50;
+        sq_reclaimed[t] = 0;
         drainable[t] = 0;
         drainable_int[t] = 0;
         drainable_fp[t] = 0;
@@ -956,6 +1133,7 @@
         int o;
         o = rb[t][rh[t] % RING] % POOL;
         rh[t]++;
+        sq_reclaimed[t]++;
         drain(o, cycle - 3, 0);
         if (o == k) break;
       end
@@ -1135,6 +1313,7 @@
       c = cycle;
       if (valid == 0) return;
       last_ret[t] = c;
+      sq_reclaimed[t] = 0;
       if (hold[t] != HOLD_NONE) begin
         fail($sformatf("ret_valid %b for thread %0d while it is held after a %s", valid, t,
                        (hold[t] == HOLD_FAULT) ? "fault" : "misprediction"));
@@ -1404,7 +1583,8 @@
           if (rob_tag(k) == rob) begin
             found = 1;
             from = e + 1;
-            u_mark[k] = 0;
+            // A completion after the flush sets the mark again.
+            if (u_cmp[k] <= t_flush) u_mark[k] = 0;
             break;
           end
         end
@@ -1472,6 +1652,10 @@
       int h;
       logic [3:0] elig;
       logic [3:0] dem;
+      logic [3:0] elig_new;
+      logic [3:0] dem_new;
+      bit unsure;
+      unsure = 0;
       for (int t = 0; t < 4; t++) begin
         add = (rep_cyc[hi(x - 1)] == x - 1 && x - 1 >= first_cycle) ? rep_cnt[hi(x - 1)][t] : 0;
         sub = (d0_cyc[hi(x - 1)] == x - 1 && d0_tid[hi(x - 1)] == t) ? d0_n[hi(x - 1)] : 0;
@@ -1502,13 +1686,28 @@
           l1 = 0;
           lcb = 0;
         end
-        elig[t] = cfg_enable(t, 0) && !l2 && lcb <= cfg_lcb(t, 0);
-        dem[t] = l1;
+        begin
+          int old_value;
+          int new_value;
+          int id;
+          bit doubt;
+          thread_cfg_pair(t, x - 1, old_value, new_value, id, doubt);
+          elig[t] = thread_eligible(old_value, l2, lcb);
+          elig_new[t] = thread_eligible(new_value, l2, lcb);
+          dem[t] = l1 && !old_value[1];
+          dem_new[t] = l1 && !new_value[1];
+          sn_write[hi(x + 1)][t] = id;
+          unsure |= doubt;
+          if (l1 && new_value[1] && new_value[0]) stat_demote_ignored++;
+          if (l2 && new_value[2] && new_value[0]) stat_hold_ignored++;
+        end
       end
       sn_cyc[hi(x + 1)] = x + 1;
       sn_elig[hi(x + 1)] = elig;
       sn_dem[hi(x + 1)] = dem;
-      sn_unsure[hi(x + 1)] = thread_cfg_unsure();
+      sn_elig_new[hi(x + 1)] = elig_new;
+      sn_dem_new[hi(x + 1)] = dem_new;
+      sn_unsure[hi(x + 1)] = unsure;
       if (event_slack && ev_cyc[hi(x)] == x && ev_cyc[hi(x - 1)] == x - 1
           && {ev_l1d[hi(x)], ev_l2[hi(x)], ev_lcb[hi(x)]} != {ev_l1d[hi(x - 1)], ev_l2[hi(x - 1)], ev_lcb[hi(x - 1)]}) begin
         sn_unsure[hi(x + 1)] = 1;
@@ -1527,13 +1726,13 @@
     endfunction
 
     // 0 no, 1 yes, 2 maybe: does thread a rank ahead of thread b under hypothesis h
-    function int ahead(int a, int b, int y, int hyp, int ilo [4], int ihi [4]);
+    function int ahead(int a, int b, int y, int hyp, logic [3:0] dem, int ilo [4], int ihi [4]);
       int ra;
       int rb_rank;
       int ptr;
       int step;
       int dir;
-      if (sn_dem[hi(y)][a] != sn_dem[hi(y)][b]) return sn_dem[hi(y)][a] ? 0 : 1;
+      if (dem[a] != dem[b]) return dem[a] ? 0 : 1;
       if (sn_fhi[hi(y)][a] < sn_flo[hi(y)][b]) return 1;
       if (sn_fhi[hi(y)][b] < sn_flo[hi(y)][a]) return 0;
       if (!(sn_flo[hi(y)][a] == sn_fhi[hi(y)][a] && sn_flo[hi(y)][b] == sn_fhi[hi(y)][b])) return 2;
@@ -1548,34 +1747,64 @@
       return (ra < rb_rank) ? 1 : 0;
     endfunction
 
-    // The picks of cycle y, judged two cycles later once the retires that may have reached the counters are known
-    function void check_picks(int y);
+    // Do the picks of cycle y fit the selection order under rotation hypothesis hyp
+    function bit picks_fit(int y, logic [3:0] elig, logic [3:0] dem, int hyp, int ilo [4], int ihi [4]);
       logic [1:0] v;
       logic [3:0] tid;
-      logic [3:0] elig;
       int ne;
-      logic [1:0] expect_valid;
       int p0;
       int p1;
-      int ilo [4];
-      int ihi [4];
-      int alive;
-      if (pk_cyc[hi(y)] != y || sn_cyc[hi(y)] != y || y < first_cycle + 1) return;
-      if (sn_unsure[hi(y)]) return;
       v = pk_valid[hi(y)];
       tid = pk_tid[hi(y)];
-      elig = sn_elig[hi(y)];
       ne = elig[0] + elig[1] + elig[2] + elig[3];
-      expect_valid = (ne >= 2) ? 2'b11 : (ne == 1) ? 2'b01 : 2'b00;
-      fetch_checked++;
-      if (v != expect_valid) begin
-        fail($sformatf("fetch_valid %b in cycle %0d, expected %b with eligible threads %b", v, y, expect_valid, elig));
-        return;
-      end
+      if (v != ((ne >= 2) ? 2'b11 : (ne == 1) ? 2'b01 : 2'b00)) return 0;
       p0 = tid[1:0];
       p1 = tid[3:2];
-      if (v[0] && !elig[p0]) fail($sformatf("fetch_tid[1:0] picks thread %0d, which is not eligible (%b)", p0, elig));
-      if (v[1] && (!elig[p1] || p1 == p0)) fail($sformatf("fetch_tid[3:2] picks thread %0d with pick 0 = %0d, eligible %b", p1, p0, elig));
+      if (v[0] && !elig[p0]) return 0;
+      if (v[1] && (!elig[p1] || p1 == p0)) return 0;
+      for (int c = 0; c < 4; c++) begin
+        if (!elig[c]) continue;
+        if (v[0] && c != p0 && ahead(c, p0, y, hyp, dem, ilo, ihi) == 1) return 0;
+        if (v[1] && c != p0 && c != p1 && ahead(c, p1, y, hyp, dem, ilo, ihi) == 1) return 0;
+      end
+      if (v[1] && ahead(p1, p0, y, hyp, dem, ilo, ihi) == 1) return 0;
+      return 1;
+    endfunction
+
+    function string picks_text(int y, logic [3:0] elig, logic [3:0] dem, int ilo [4], int ihi [4]);
+      logic [1:0] v;
+      logic [3:0] tid;
+      int ne;
+      string s;
+      v = pk_valid[hi(y)];
+      tid = pk_tid[hi(y)];
+      ne = elig[0] + elig[1] + elig[2] + elig[3];
+      if (v != ((ne >= 2) ? 2'b11 : (ne == 1) ? 2'b01 : 2'b00)) begin
+        return $sformatf("fetch_valid %b in cycle %0d, expected %b with eligible threads %b", v, y,
+                         (ne >= 2) ? 2'b11 : (ne == 1) ? 2'b01 : 2'b00, elig);
+      end
+      s = $sformatf("fetch picks %0d,%0d (valid %b) in cycle %0d break the selection order:", tid[1:0], tid[3:2], v, y);
+      for (int t = 0; t < 4; t++) begin
+        s = {s, $sformatf(" t%0d:%s%sfront %0d..%0d inflight %0d..%0d", t, elig[t] ? "" : "ineligible ",
+                          dem[t] ? "demoted " : "", sn_flo[hi(y)][t], sn_fhi[hi(y)][t], ilo[t], ihi[t])};
+      end
+      return s;
+    endfunction
+
+    // The picks of cycle y, judged two cycles later once the retires that may have reached the counters are known
+    function void check_picks(int y);
+      logic [3:0] elig;
+      logic [3:0] dem;
+      logic [3:0] elig_new;
+      logic [3:0] dem_new;
+      int ilo [4];
+      int ihi [4];
+      int split;
+      if (pk_cyc[hi(y)] != y || sn_cyc[hi(y)] != y || y < first_cycle + 1) return;
+      if (sn_unsure[hi(y)]) begin
+        fetch_skipped++;
+        return;
+      end
       for (int t = 0; t < 4; t++) begin
         int dsp;
         dsp = sn_disp[hi(y)][t];
@@ -1584,29 +1813,88 @@
         if (ilo[t] < 0) ilo[t] = 0;
         if (ihi[t] < ilo[t]) ihi[t] = ilo[t];
       end
-      alive = 0;
-      for (int h = 0; h < 16; h++) begin
-        bit ok;
-        if (!hyp_alive[h]) continue;
-        ok = 1;
-        for (int c = 0; c < 4; c++) begin
-          if (!elig[c]) continue;
-          if (v[0] && c != p0 && ahead(c, p0, y, h, ilo, ihi) == 1) ok = 0;
-          if (v[1] && c != p0 && c != p1 && ahead(c, p1, y, h, ilo, ihi) == 1) ok = 0;
-        end
-        if (v[1] && ahead(p1, p0, y, h, ilo, ihi) == 1) ok = 0;
-        hyp_alive[h] = ok;
-        alive += ok;
-      end
-      if (alive == 0) begin
-        string s;
-        s = "";
-        for (int t = 0; t < 4; t++) begin
-          s = {s, $sformatf(" t%0d:%s%sfront %0d..%0d inflight %0d..%0d", t, elig[t] ? "" : "ineligible ",
-                            sn_dem[hi(y)][t] ? "demoted " : "", sn_flo[hi(y)][t], sn_fhi[hi(y)][t], ilo[t], ihi[t])};
+
+      // Each thread follows its old THREAD_CFG or the new one, as the write's surviving edges say
+      elig = sn_elig[hi(y)];
+      dem = sn_dem[hi(y)];
+      elig_new = elig;
+      dem_new = dem;
+      split = -1;
+      for (int t = 0; t < 4; t++) begin
+        int id;
+        int s;
+        int side;
+        id = sn_write[hi(y)][t];
+        if (id < 0) continue;
+        s = id % WRITES;
+        if (wr_id[s] != id || wr_state[s] == WR_BLIND || wr_state[s] == WR_NONE) begin
+          fetch_skipped++;
+          return;
+        end
+        side = (wr_state[s] == WR_DONE) ? 0 : write_side(s, y);
+        if (side == 3 || (side == 2 && split >= 0)) begin
+          fetch_skipped++;
+          return;
+        end
+        if (side == 0) begin
+          elig[t] = sn_elig_new[hi(y)][t];
+          dem[t] = sn_dem_new[hi(y)][t];
+        end
+        if (side == 2) split = s;
+        elig_new[t] = sn_elig_new[hi(y)][t];
+        dem_new[t] = sn_dem_new[hi(y)][t];
+      end
+      fetch_checked++;
+
+      if (split < 0) begin
+        int alive;
+        alive = 0;
+        for (int h = 0; h < 16; h++) begin
+          if (!hyp_alive[h]) continue;
+          hyp_alive[h] = picks_fit(y, elig, dem, h, ilo, ihi);
+          alive += hyp_alive[h];
+        end
+        if (alive == 0) begin
+          fail(picks_text(y, elig, dem, ilo, ihi));
+          for (int h = 0; h < 16; h++) hyp_alive[h] = (h == 3);
         end
-        fail($sformatf("fetch picks %0d,%0d (valid %b) in cycle %0d break the selection order:%s", p0, p1, v, y, s));
-        for (int h = 0; h < 16; h++) hyp_alive[h] = (h == 3);
+      end else begin
+        logic [15:0] fit_old;
+        logic [15:0] fit_new;
+        logic [15:0] any;
+        fit_old = '0;
+        fit_new = '0;
+        for (int h = 0; h < 16; h++) begin
+          if (!hyp_alive[h]) continue;
+          fit_old[h] = picks_fit(y, elig, dem, h, ilo, ihi);
+          fit_new[h] = picks_fit(y, elig_new, dem_new, h, ilo, ihi);
+        end
+        any = '0;
+        for (int i = 0; i < EDGES; i++) begin
+          if (wr_fit[split][i] == 0) continue;
+          for (int h = 0; h < 16; h++) begin
+            if (!hyp_alive[h]) wr_fit[split][i][h] = 0;
+          end
+          wr_fit[split][i] &= (wr_lo[split] + i <= y - 2) ? fit_new : fit_old;
+          any |= wr_fit[split][i];
+        end
+        if (any == 0) begin
+          fail($sformatf("fetch picks of cycle %0d fit no access edge from cycle %0d to %0d of the write of %02h to THREAD_CFG[%0d] (was %02h): old value %s; new value %s",
+                         y, wr_lo[split], (wr_hi[split] == NEVER) ? wr_lo[split] + EDGES - 1 : wr_hi[split], wr_new[split],
+                         wr_addr[split] - REG_THREAD, wr_old[split], picks_text(y, elig, dem, ilo, ihi), picks_text(y, elig_new, dem_new, ilo, ihi)));
+          wr_state[split] = WR_BLIND;
+          for (int h = 0; h < 16; h++) hyp_alive[h] = (h == 3);
+        end else begin
+          for (int h = 0; h < 16; h++) hyp_alive[h] = any[h];
+        end
+      end
+    endfunction
+
+    // A write is settled once the picks after its latest possible edge are judged
+    function void settle_writes(int y);
+      for (int s = 0; s < WRITES; s++) begin
+        if (wr_state[s] == WR_OPEN && wr_hi[s] != NEVER && y - 2 >= wr_hi[s]) write_finish(s);
+        if (wr_state[s] == WR_OPEN && wr_hi[s] == NEVER && wr_lo[s] != NEVER && y - 2 >= wr_lo[s] + EDGES - 1) wr_state[s] = WR_BLIND;
       end
     endfunction
 
@@ -1675,6 +1963,7 @@
       if (in_reset) return;
       fold(x);
       check_picks(x - 2);
+      settle_writes(x - 2);
       hist_cyc[hi(x)] = x;
       for (int t = 0; t < 4; t++) gone_hist[hi(x)][t] = gone_cum[t];
       check_retire_progress(x);
@@ -1704,8 +1993,9 @@
           e++;
         end
         if (blocked || e >= rt[t] || u_stall[k]) continue;
-        limit = 24 + ahead;
-        if (last_flush[t] >= x - limit || (ahead > 0 && !(last_open[t] > last_flush[t] && last_open[t] <= x - limit))) continue;
+        // Slots drained and reused since the last retire took picks too, though they left the list.
+        limit = 24 + ahead + sq_reclaimed[t];
+        if (last_flush[t] >= x - limit || (ahead + sq_reclaimed[t] > 0 && !(last_open[t] > last_flush[t] && last_open[t] <= x - limit))) continue;
         if (u_cmp[k] >= 0 && u_cmp[k] <= x - limit && u_ren[k] >= 0 && u_ren[k] <= x - limit && last_ret[t] <= x - limit) begin
           fail($sformatf("thread %0d has retired nothing since cycle %0d, its oldest live micro-op %0d is done since cycle %0d (%0d squashed slots ahead)",
                          t, last_ret[t], k, u_cmp[k], ahead));
diff -ruN a/tb/kdu_tb.sv b/tb/kdu_tb.sv
--- a/tb/kdu_tb.sv
+++ b/tb/kdu_tb.sv
@@ -200,6 +200,7 @@
   int drain_extra;
   int ev_rate;
   int rep_mode;
+  int rep_thread;
   bit answer_flush_req;
   bit check_flush_req_on;
   int fault_delay_lo;
@@ -567,6 +568,10 @@
       for (int p = 0; p < 2; p++) fetch_done_count[3*p +: 3] = 3'(urange(0, 7));
     end else if (rep_mode == 2) begin
       fetch_done_valid = 2'(rand32());
+    end else if (rep_mode == 3) begin
+      fetch_done_valid = 2'b01;
+      fetch_done_tid[1:0] = 2'(rep_thread);
+      fetch_done_count[2:0] = 3'd7;
     end
   endfunction
 
@@ -1112,6 +1117,8 @@
              model.stat_disp, model.stat_ret, model.stat_groups, model.stat_flushes, model.stat_kills, model.stat_discards);
     $display("faults %0d, mispredicted branches %0d, holds %0d, flush requests %0d, register reads checked %0d, fetch cycles checked %0d",
              model.stat_faults, model.stat_mispredicts, model.stat_holds, model.stat_flush_req, cfg_reads_checked, model.fetch_checked);
+    $display("fetch cycles left unchecked %0d, thread cycles with an L1 miss ignored %0d, with an L2 miss not holding %0d",
+             model.fetch_skipped, model.stat_demote_ignored, model.stat_hold_ignored);
     if (model.errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", model.errors);
     $finish;
@@ -2028,7 +2035,10 @@
 
   task automatic test_regs();
     $display("covers: every register address (fields, truncation, read-only and unmapped addresses, ID), back-to-back");
-    $display("covers: accesses, the four-phase port at the clock ratio of this run, register writes during traffic");
+    $display("covers: accesses, the four-phase port at the clock ratio of this run, register writes during traffic,");
+    $display("covers: no_demote and no_l2_hold alone and together, set and cleared during traffic with L1 and L2 misses,");
+    $display("covers: writes landing in the cycle of an evt_l1d_miss change, both bits on a thread whose share runs out under");
+    $display("covers: an L2 miss, core reset alone and register-port reset alone with the bits set, ID.revision");
     directed_quiet();
     read_all_registers();
     for (int a = 0; a < 256; a++) begin
@@ -2057,6 +2067,302 @@
     dec_on = 0;
     check_all_back("registers");
     read_all_registers();
+
+    override_readback();
+    override_traffic();
+    override_edges();
+    override_share_exhausted();
+    override_resets();
+    check_all_back("fetch-policy overrides");
+    read_all_registers();
+    if (model.stat_demote_ignored == 0 || model.stat_hold_ignored == 0) begin
+      model.fail($sformatf("overrides never met a miss: %0d L1 and %0d L2 thread cycles", model.stat_demote_ignored, model.stat_hold_ignored));
+    end
+  endtask
+
+  // Fetch-policy overrides
+
+  task automatic override_readback();
+    int values [6];
+    values = '{32'h43, 32'h45, 32'h47, 32'h41, 32'h06, 32'hF7};
+    directed_quiet();
+    for (int t = 0; t < 4; t++) begin
+      for (int i = 0; i < 6; i++) begin
+        // Bit 3 and the bits above the threshold are unused
+        cfg_write_reg(REG_THREAD + t, values[(i + t) % 6] | 32'hFFFF_FF08);
+        cfg_access(0, REG_THREAD + t, 0, MODE_VALUE, values[(i + t) % 6]);
+      end
+    end
+    cfg_access(0, REG_ID, 0, MODE_VALUE, (32'h4B44 << 16) | (1 << 12) | model.pregs);
+    restore_defaults();
+  endtask
+
+  // Each thread goes through every change of the two bits while misses come and go on all threads
+  task automatic override_traffic();
+    int order [12];
+    order = '{2, 6, 4, 0, 6, 2, 4, 6, 0, 4, 2, 0};
+    traffic_defaults();
+    latency = 12;
+    ev_rate = 150;
+    dec_on = 1;
+    steps(100);
+    for (int i = 0; i < 12; i++) begin
+      for (int t = 0; t < 4; t++) begin
+        int u;
+        u = (t + i) % 4;
+        step();
+        evt_l1d_miss[u] = 1;
+        evt_l2_miss[u] = 1;
+        cfg_write_reg(REG_THREAD + u, 32'h41 | order[i]);
+        if (t == 3) cfg_read_reg(REG_THREAD + u);
+        cfg_wait_all();
+        steps(urange(0, 24));
+      end
+    end
+    restore_defaults();
+    dec_on = 0;
+    ev_rate = 0;
+    wait_quiet(6000);
+  endtask
+
+  // Steps n cycles, counting those in which thread t is the best pick and those in which it is picked at all
+  task automatic count_picks(int n, int t, output int best, output int any);
+    best = 0;
+    any = 0;
+    repeat (n) begin
+      step();
+      if (fetch_valid[0] && fetch_tid[1:0] == 2'(t)) best++;
+      if (fetch_valid[0] && fetch_tid[1:0] == 2'(t) || fetch_valid[1] && fetch_tid[3:2] == 2'(t)) any++;
+    end
+  endtask
+
+  task automatic expect_picks(logic [1:0] valid, int best, string label);
+    if (fetch_valid !== valid || (valid[0] && fetch_tid[1:0] != 2'(best))) begin
+      model.fail($sformatf("%s: fetch_valid %b fetch_tid %h, expected valid %b with thread %0d first", label, fetch_valid, fetch_tid,
+                           valid, best));
+    end
+  endtask
+
+  // A write to THREAD_CFG[2] while its miss input event (0 L1, 1 L2, -1 none) changes to level k cycles
+  // after cfg_req rises. Gives the cycle of the access edge, as the model finds it from the picks, minus
+  // the cycle of the change; with pinned set, the picks must leave one edge only.
+  task automatic edge_write(int value, int event_kind, logic level, int k, bit pinned, output int offset);
+    int id;
+    int change;
+    int first;
+    int last;
+    cfg_write_reg(REG_THREAD + 2, value);
+    while (!cfg_req) step();
+    id = model.wr_serial - 1;
+    steps(k);
+    if (event_kind == 0) evt_l1d_miss[2] = level;
+    if (event_kind == 1) evt_l2_miss[2] = level;
+    change = cycle;
+    cfg_wait_all();
+    steps(8);
+    offset = -1000;
+    if (!model.write_edges(id, first, last)) begin
+      model.fail($sformatf("the write of %02h to THREAD_CFG[2] left no access edge that fits the picks", value));
+    end else if (pinned && first != last) begin
+      model.fail($sformatf("the picks around the write of %02h to THREAD_CFG[2] fit edges from cycle %0d to %0d", value, first, last));
+    end else begin
+      offset = first - change;
+    end
+  endtask
+
+  // Threads 0 and 2 alone, thread 0 demoted with an empty front count and thread 2 at a full one. Thread
+  // 2 is then the best pick unless it is demoted, and the second when it is. In each pinned pair, a bit
+  // that took effect a cycle early or late would show a pick order that neither value gives.
+  task automatic override_edges();
+    int offset;
+    int lead_set;
+    int lead_clear;
+    int same_set;
+    int same_clear;
+    int near;
+    directed_quiet();
+    rep_mode = 0;
+    rep_thread = 2;
+    cfg_write_reg(REG_THREAD + 0, 32'h41);
+    cfg_write_reg(REG_THREAD + 1, 32'h40);
+    cfg_write_reg(REG_THREAD + 2, 32'h40);
+    cfg_write_reg(REG_THREAD + 3, 32'h40);
+    cfg_wait_all();
+    queue_flush(cycle, 0, 0, 1);
+    steps(4);
+    rep_mode = 3;
+    steps(40);
+    evt_l1d_miss = 4'b0001;
+    steps(4);
+    expect_picks(2'b01, 0, "edge setup");
+
+    // Enable with no_demote while the miss rises, disable with no_demote cleared while it falls. How far
+    // the edge lies behind cfg_req depends on the phase of the two clocks, so each write starts after a
+    // random wait and aims the change at the edge that the last write of its kind found, a cycle early
+    // or late in two pairs of three.
+    same_set = 0;
+    same_clear = 0;
+    near = 0;
+    lead_set = 0;
+    lead_clear = 0;
+    for (int i = 0; i < 30 && (i < 6 || same_set == 0 || same_clear == 0 || near < 2); i++) begin
+      int aim;
+      int k;
+      aim = (i % 3 == 0) ? 0 : (i % 3 == 1) ? -1 : 1;
+      k = (lead_set + aim < 0) ? 0 : lead_set + aim;
+      steps(urange(0, 9));
+      edge_write(32'h43, 0, 1, k, 1, offset);
+      expect_picks(2'b11, 2, "enable with no_demote");
+      same_set += (offset == 0);
+      near += (offset == 1 || offset == -1);
+      if (offset > -1000) lead_set = k + offset;
+      k = (lead_clear - aim < 0) ? 0 : lead_clear - aim;
+      steps(urange(0, 9));
+      edge_write(32'h40, 0, 0, k, 1, offset);
+      expect_picks(2'b01, 0, "disable with no_demote cleared");
+      same_clear += (offset == 0);
+      near += (offset == 1 || offset == -1);
+      if (offset > -1000) lead_clear = k + offset;
+    end
+    if (same_set == 0 || same_clear == 0 || near < 2) begin
+      model.fail($sformatf("too few THREAD_CFG access edges met an evt_l1d_miss change (%0d setting, %0d clearing, %0d a cycle apart)",
+                           same_set, same_clear, near));
+    end
+    $display("overrides: %0d and %0d writes landed in the cycle of an evt_l1d_miss change, %0d a cycle apart", same_set, same_clear, near);
+
+    // no_demote alone, and no_l2_hold alone, against a miss that changes around the edge
+    cfg_write_reg(REG_THREAD + 2, 32'h41);
+    cfg_wait_all();
+    for (int k = lead_set - 2; k <= lead_set + 2; k++) begin
+      if (k < 0) continue;
+      edge_write(32'h43, 0, 1, k, 0, offset);
+      expect_picks(2'b11, 2, "no_demote set");
+      edge_write(32'h41, 0, 0, k, 0, offset);
+      expect_picks(2'b11, 2, "no_demote cleared");
+      edge_write(32'h45, 1, 1, k, 0, offset);
+      expect_picks(2'b11, 2, "no_l2_hold set");
+      edge_write(32'h41, 1, 0, k, 0, offset);
+      expect_picks(2'b11, 2, "no_l2_hold cleared");
+    end
+
+    // no_l2_hold against no_demote, under both misses
+    evt_l1d_miss[2] = 1;
+    evt_l2_miss[2] = 1;
+    steps(4);
+    expect_picks(2'b01, 0, "thread 2 held");
+    for (int k = 0; k < 3; k++) begin
+      edge_write(32'h47, -1, 0, 0, 1, offset);
+      expect_picks(2'b11, 2, "both bits set");
+      edge_write(32'h41, -1, 0, 0, 1, offset);
+      expect_picks(2'b01, 0, "both bits cleared");
+    end
+    rep_mode = 1;
+    step();
+    evt_l1d_miss = '0;
+    evt_l2_miss = '0;
+    restore_defaults();
+  endtask
+
+  // Thread 1 at its issue-queue cap under an L2 miss, first as in release 1.0 and then with both bits set.
+  // It stays eligible with no_l2_hold, and the flush request still rises once per miss episode.
+  task automatic override_share_exhausted();
+    int id;
+    int requests;
+    int best;
+    int any;
+    directed_quiet();
+    iq_hold = 1;
+    share_write(RES_IQ, 1, 4, 6);
+    cfg_wait_all();
+    send_now(1, 4, 0, id);
+    send_now(1, 2, 0, id);
+    steps(20);
+    evt_l1d_miss = 4'b1111;
+    requests = model.frq_count[1];
+
+    evt_l2_miss[1] = 1;
+    steps(2);
+    count_picks(30, 1, best, any);
+    if (any != 0) model.fail($sformatf("thread 1 picked in %0d cycles of its L2 miss with no_l2_hold clear", any));
+    evt_l2_miss[1] = 0;
+    steps(6);
+    if (model.frq_count[1] != requests + 1) model.fail($sformatf("%0d flush requests for thread 1 in one miss episode", model.frq_count[1] - requests));
+
+    cfg_write_reg(REG_THREAD + 1, 32'h47);
+    cfg_wait_all();
+    step();
+    for (int episode = 0; episode < 2; episode++) begin
+      evt_l2_miss[1] = 1;
+      steps(2);
+      count_picks(30, 1, best, any);
+      if (best != 30) model.fail($sformatf("thread 1 with both bits set was the best pick in %0d of 30 cycles of its L2 miss", best));
+      evt_l2_miss[1] = 0;
+      steps(6);
+    end
+    if (model.frq_count[1] != requests + 3) begin
+      model.fail($sformatf("%0d flush requests for thread 1 in three miss episodes, two of them with both bits set",
+                           model.frq_count[1] - requests));
+    end
+    step();
+    evt_l1d_miss = '0;
+    iq_hold = 0;
+    restore_defaults();
+    wait_quiet(3000);
+  endtask
+
+  // Core reset alone and register-port reset alone in traffic, each followed by a read of the thread's
+  // THREAD_CFG whose request rises in the first cfg_clk cycle after the reset ends
+  task automatic override_resets();
+    int best;
+    int any;
+    traffic_defaults();
+    latency = 10;
+    ev_rate = 0;
+    dec_on = 1;
+    steps(200);
+
+    cfg_write_reg(REG_THREAD + 3, 32'h47);
+    cfg_wait_all();
+    step();
+    evt_l1d_miss = 4'b1111;
+    evt_l2_miss[3] = 1;
+    steps(2);
+    count_picks(20, 3, best, any);
+    if (best != 20) model.fail($sformatf("thread 3 with both bits set was the best pick in %0d of 20 cycles", best));
+    @(posedge clk);
+    core_assert_req = 1;
+    wait_cycles(urange(4, 8) + 1);
+    core_release_req = 1;
+    wait (rst_n === 1'b1);
+    @(posedge cfg_clk);
+    cfg_access(0, REG_THREAD + 3, 0, MODE_VALUE, 32'h41);
+    while (cycle <= core_first) @(posedge clk);
+    step();
+    evt_l1d_miss = 4'b1111;
+    evt_l2_miss[3] = 1;
+    steps(2);
+    count_picks(40, 3, best, any);
+    if (any != 0) model.fail($sformatf("thread 3 picked in %0d cycles of its L2 miss after a core reset", any));
+    cfg_wait_all();
+    step();
+    evt_l2_miss[3] = 0;
+
+    cfg_write_reg(REG_THREAD + 1, 32'h45);
+    cfg_wait_all();
+    step();
+    evt_l1d_miss = 4'b1101;
+    evt_l2_miss[1] = 1;
+    steps(2);
+    cfg_reset(urange(4, 6));
+    cfg_access(0, REG_THREAD + 1, 0, MODE_VALUE, 32'h45);
+    count_picks(40, 1, best, any);
+    if (best != 40) model.fail($sformatf("thread 1 with no_l2_hold was the best pick in %0d of 40 cycles after a register-port reset", best));
+    cfg_wait_all();
+    step();
+    evt_l1d_miss = '0;
+    evt_l2_miss = '0;
+    dec_on = 0;
+    restore_defaults();
   endtask
 
   task automatic run_test();
