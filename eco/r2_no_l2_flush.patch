diff -ruN a/rtl/kdu_cfg_regs.sv b/rtl/kdu_cfg_regs.sv
--- a/rtl/kdu_cfg_regs.sv
+++ b/rtl/kdu_cfg_regs.sv
@@ -26,6 +26,7 @@
   output logic [THREADS-1:0]     thread_enable,
   output logic [THREADS-1:0]     no_demote,
   output logic [THREADS-1:0]     no_l2_hold,
+  output logic [THREADS-1:0]     no_l2_flush,
   output logic [THREADS*4-1:0]   lcb_threshold,
   output logic [THREADS*7-1:0]   iq_reserve,
   output logic [THREADS*7-1:0]   iq_cap,
@@ -39,7 +40,7 @@
 
   localparam logic [8:0] TAGS = 9'(PREGS - 128);
   localparam logic [15:0] BLOCK_ID = 16'h4B44;
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   // Address groups, bits 7:4 of the address
   localparam int THREAD_CFG = 0;
@@ -67,6 +68,7 @@
     logic       enable_q;
     logic       no_demote_q;
     logic       no_l2_hold_q;
+    logic       no_l2_flush_q;
     logic [3:0] threshold_q;
     logic [6:0] iq_reserve_q;
     logic [6:0] iq_cap_q;
@@ -97,11 +99,13 @@
         enable_q <= 1'b1;
         no_demote_q <= 1'b0;
         no_l2_hold_q <= 1'b0;
+        no_l2_flush_q <= 1'b0;
         threshold_q <= 4'd4;
       end else begin
         enable_q <= write_data[0];
         no_demote_q <= write_data[1];
         no_l2_hold_q <= write_data[2];
+        no_l2_flush_q <= write_data[3];
         threshold_q <= write_data[7:4];
       end
     end
@@ -149,6 +153,7 @@
     assign thread_enable[thread] = enable_q;
     assign no_demote[thread] = no_demote_q;
     assign no_l2_hold[thread] = no_l2_hold_q;
+    assign no_l2_flush[thread] = no_l2_flush_q;
     assign lcb_threshold[thread*4 +: 4] = threshold_q;
     assign iq_reserve[thread*7 +: 7] = iq_reserve_q;
     assign iq_cap[thread*7 +: 7] = iq_cap_q;
@@ -171,6 +176,7 @@
           read_data[0] = thread_enable[thread];
           read_data[1] = no_demote[thread];
           read_data[2] = no_l2_hold[thread];
+          read_data[3] = no_l2_flush[thread];
           read_data[7:4] = lcb_threshold[thread*4 +: 4];
         end
         IQ_SHARE: begin
diff -ruN a/rtl/kdu_share.sv b/rtl/kdu_share.sv
--- a/rtl/kdu_share.sv
+++ b/rtl/kdu_share.sv
@@ -43,6 +43,7 @@
   input  logic [THREADS-1:0]     row_release,
 
   input  logic [THREADS-1:0]     l2_miss,
+  input  logic [THREADS-1:0]     no_l2_flush,
 
   // Headroom for D0, 0 to 4
   output logic [THREADS*3-1:0]   room_iq,
@@ -378,6 +379,7 @@
   // Flush request, once per L2 miss episode, when some share is used up. It is judged on
   // the counters as they stand. The pool is empty when the sum over threads of the larger
   // of use and reservation reaches the total, which is the same as pool_free <= 0.
+  // A thread's no_l2_flush drops the episode's request, and the episode stays disarmed.
   logic [THREADS-1:0] armed;
   logic [THREADS-1:0] exhausted;
   logic [RES-1:0]     pool_empty;
@@ -411,7 +413,7 @@
       armed <= '1;
       flush_req <= '0;
     end else begin
-      flush_req <= l2_miss & armed & exhausted;
+      flush_req <= l2_miss & armed & exhausted & ~no_l2_flush;
       armed <= ~l2_miss | (armed & ~exhausted);
     end
   end
diff -ruN a/rtl/khella_du.sv b/rtl/khella_du.sv
--- a/rtl/khella_du.sv
+++ b/rtl/khella_du.sv
@@ -229,6 +229,7 @@
   logic [THREADS-1:0]         thread_enable;
   logic [THREADS-1:0]         no_demote;
   logic [THREADS-1:0]         no_l2_hold;
+  logic [THREADS-1:0]         no_l2_flush;
   logic [THREADS*4-1:0]       lcb_threshold;
   logic [THREADS*7-1:0]       iq_reserve;
   logic [THREADS*7-1:0]       iq_cap;
@@ -389,6 +390,7 @@
     .ret_event_fp_free  (ret_event_fp_free),
     .row_release        (row_release),
     .l2_miss            (l2_miss_q),
+    .no_l2_flush        (no_l2_flush),
     .room_iq            (room_iq),
     .room_int           (room_int),
     .room_fp            (room_fp),
@@ -466,6 +468,7 @@
     .thread_enable  (thread_enable),
     .no_demote      (no_demote),
     .no_l2_hold     (no_l2_hold),
+    .no_l2_flush    (no_l2_flush),
     .lcb_threshold  (lcb_threshold),
     .iq_reserve     (iq_reserve),
     .iq_cap         (iq_cap),
diff -ruN a/tb/kdu_ref_model.sv b/tb/kdu_ref_model.sv
--- a/tb/kdu_ref_model.sv
+++ b/tb/kdu_ref_model.sv
@@ -37,7 +37,7 @@
   localparam int REG_USE_B = 8'h60;
   localparam int REG_FREE = 8'h70;
   localparam int REG_ID = 8'h7F;
-  localparam int REVISION = 1;
+  localparam int REVISION = 2;
 
   // THREAD_CFG writes whose access edge the fetch picks narrow down
   localparam int WRITES = 8;
@@ -220,8 +220,12 @@
     int wr_edge_hi [WRITES];
     bit event_slack;
 
-    // Flush requests
+    // Flush requests. An episode is in doubt when a flush point that may have been suppressed by
+    // no_l2_flush cannot be told apart from a cycle with the share not quite exhausted.
     bit frq_armed [4];
+    bit frq_doubt [4];
+    int frq_last [4];
+    int frq_off [4];
     int take_cyc;
     int take_tid;
     int take_need [4];
@@ -250,6 +254,8 @@
     int stat_mispredicts;
     int stat_holds;
     int stat_flush_req;
+    int stat_flush_suppressed;
+    int stat_flush_doubt;
     int stat_demote_ignored;
     int stat_hold_ignored;
 
@@ -309,7 +315,7 @@
     endfunction
 
     function int reg_mask(int a);
-      if (a >= REG_THREAD && a < REG_THREAD + 4) return 32'h0000_00F7;
+      if (a >= REG_THREAD && a < REG_THREAD + 4) return 32'h0000_00FF;
       if (a >= REG_IQ && a < REG_IQ + 4) return 32'h007F_007F;
       if (a >= REG_INT && a < REG_INT + 4) return 32'h01FF_01FF;
       if (a >= REG_FP && a < REG_FP + 4) return 32'h01FF_01FF;
@@ -640,7 +646,9 @@
         front_lo[t] = 0;
         front_hi[t] = 0;
         frq_armed[t] = 1;
+        frq_doubt[t] = 0;
         frq_count[t] = 0;
+        frq_last[t] = -1;
         for (int r = 0; r < COUNTS; r++) begin
           use_alloc[t][r] = 0;
           use_dec[t][r] = 0;
@@ -1924,6 +1932,35 @@
       return 0;
     endfunction
 
+    // no_l2_flush of thread t after the edge that ends cycle edge_cycle. It is in doubt while a write
+    // that changes it may land on either side of that edge.
+    function void flush_off_at(int t, int edge_cycle, output bit off, output bit unsure);
+      int old_value;
+      int new_value;
+      int id;
+      bit doubt;
+      thread_cfg_pair(t, edge_cycle, old_value, new_value, id, doubt);
+      off = new_value[3];
+      unsure = doubt;
+      if (id >= 0 && old_value[3] != new_value[3]) begin
+        int s;
+        int first;
+        int last;
+        s = id % WRITES;
+        first = -1;
+        last = -1;
+        for (int i = 0; i < EDGES; i++) begin
+          if (wr_fit[s][i] == 0) continue;
+          if (first < 0) first = wr_lo[s] + i;
+          last = wr_lo[s] + i;
+        end
+        if (first > edge_cycle) off = old_value[3];
+        else if (first < 0 || last > edge_cycle) unsure = 1;
+      end
+    endfunction
+
+    // Cycle x shows the request of flush point x - 1: the miss sampled in x - 2, the counts registered
+    // in x - 1 and no_l2_flush as it reads in x - 1.
     function void check_flush_req(logic [3:0] req);
       int x;
       x = cycle;
@@ -1931,21 +1968,39 @@
         bit l2;
         bit possible;
         bit certain;
+        bit off;
+        bit off_unsure;
         l2 = (ev_cyc[hi(x - 2)] == x - 2 && x - 2 >= first_cycle) ? ev_l2[hi(x - 2)][t] : 0;
         possible = exhausted(t, x, 1, 0) || exhausted(t, x, 1, 1);
         certain = exhausted(t, x, 0, 0) && exhausted(t, x, 0, 1);
+        flush_off_at(t, x - 2, off, off_unsure);
         if (req[t]) begin
           stat_flush_req++;
           frq_count[t]++;
+          frq_last[t] = x;
           if (!l2) fail($sformatf("evt_flush_req[%0d] without evt_l2_miss two cycles before", t));
-          else if (!frq_armed[t]) fail($sformatf("evt_flush_req[%0d] a second time in one miss episode", t));
+          else if (!frq_armed[t]) fail($sformatf("evt_flush_req[%0d] after the first flush point of its miss episode", t));
+          else if (off && !off_unsure) fail($sformatf("evt_flush_req[%0d] with no_l2_flush of thread %0d set at the flush point", t, t));
           else if (!possible) fail($sformatf("evt_flush_req[%0d] while the share of thread %0d is not exhausted (%s)", t, t, share_text(t, x + 1)));
           frq_armed[t] = 0;
         end else if (l2 && frq_armed[t] && certain) begin
-          fail($sformatf("no evt_flush_req[%0d] although thread %0d misses L2 with its share exhausted (%s)", t, t, share_text(t, x + 1)));
+          if (!off && !off_unsure && !frq_doubt[t]) begin
+            fail($sformatf("no evt_flush_req[%0d] although thread %0d misses L2 with its share exhausted (%s)", t, t, share_text(t, x + 1)));
+          end
+          if (off && !off_unsure) begin
+            stat_flush_suppressed++;
+            frq_off[t]++;
+          end else if (off_unsure || frq_doubt[t]) begin
+            stat_flush_doubt++;
+          end
           frq_armed[t] = 0;
+        end else if (l2 && frq_armed[t] && possible && (off || off_unsure)) begin
+          frq_doubt[t] = 1;
+        end
+        if (!l2) begin
+          frq_armed[t] = 1;
+          frq_doubt[t] = 0;
         end
-        if (!l2) frq_armed[t] = 1;
       end
     endfunction
 
diff -ruN a/tb/kdu_tb.sv b/tb/kdu_tb.sv
--- a/tb/kdu_tb.sv
+++ b/tb/kdu_tb.sv
@@ -1119,6 +1119,8 @@
              model.stat_faults, model.stat_mispredicts, model.stat_holds, model.stat_flush_req, cfg_reads_checked, model.fetch_checked);
     $display("fetch cycles left unchecked %0d, thread cycles with an L1 miss ignored %0d, with an L2 miss not holding %0d",
              model.fetch_skipped, model.stat_demote_ignored, model.stat_hold_ignored);
+    $display("flush points suppressed by no_l2_flush %0d, flush points left unjudged %0d", model.stat_flush_suppressed,
+             model.stat_flush_doubt);
     if (model.errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", model.errors);
     $finish;
@@ -1264,8 +1266,13 @@
       int t;
       r = urange(0, 4);
       t = urange(0, 3);
-      if (r == 4) cfg_write_reg(REG_THREAD + t, (urange(0, 5) == 0) ? int'(rand32() & 32'hFFFF_FFF0) : int'(rand32() | 1));
-      else cfg_write_reg(((r == RES_IQ) ? REG_IQ : (r == RES_INT) ? REG_INT : (r == RES_FP) ? REG_FP : REG_ROB) + t, random_share_value(r));
+      if (r == 4) begin
+        int value;
+        value = (urange(0, 5) == 0) ? int'(rand32() & 32'hFFFF_FFF0) : int'(rand32() | 1);
+        // no_l2_flush in three of four writes that enable the thread
+        if (value[0] && aux32() % 2 == 0) value[3] = 1;
+        cfg_write_reg(REG_THREAD + t, value);
+      end else cfg_write_reg(((r == RES_IQ) ? REG_IQ : (r == RES_INT) ? REG_INT : (r == RES_FP) ? REG_FP : REG_ROB) + t, random_share_value(r));
       if (urange(0, 1) == 0) cfg_read_reg(urange(0, 8'h4F));
       else cfg_access(0, (urange(0, 2) == 0) ? REG_FREE : (urange(0, 1) ? REG_USE_A : REG_USE_B) + urange(0, 3), 0, MODE_BOUNDS, 0);
     end
@@ -2078,22 +2085,24 @@
     if (model.stat_demote_ignored == 0 || model.stat_hold_ignored == 0) begin
       model.fail($sformatf("overrides never met a miss: %0d L1 and %0d L2 thread cycles", model.stat_demote_ignored, model.stat_hold_ignored));
     end
+    flush_off_tests();
   endtask
 
   // Fetch-policy overrides
 
   task automatic override_readback();
-    int values [6];
-    values = '{32'h43, 32'h45, 32'h47, 32'h41, 32'h06, 32'hF7};
+    int values [8];
+    values = '{32'h43, 32'h45, 32'h47, 32'h49, 32'h41, 32'h0E, 32'hF7, 32'hFF};
     directed_quiet();
     for (int t = 0; t < 4; t++) begin
-      for (int i = 0; i < 6; i++) begin
-        // Bit 3 and the bits above the threshold are unused
-        cfg_write_reg(REG_THREAD + t, values[(i + t) % 6] | 32'hFFFF_FF08);
-        cfg_access(0, REG_THREAD + t, 0, MODE_VALUE, values[(i + t) % 6]);
+      cfg_access(0, REG_THREAD + t, 0, MODE_VALUE, 32'h41);
+      for (int i = 0; i < 8; i++) begin
+        // The bits above the threshold are unused
+        cfg_write_reg(REG_THREAD + t, values[(i + t) % 8] | 32'hFFFF_FF00);
+        cfg_access(0, REG_THREAD + t, 0, MODE_VALUE, values[(i + t) % 8]);
       end
     end
-    cfg_access(0, REG_ID, 0, MODE_VALUE, (32'h4B44 << 16) | (1 << 12) | model.pregs);
+    cfg_access(0, REG_ID, 0, MODE_VALUE, (32'h4B44 << 16) | (2 << 12) | model.pregs);
     restore_defaults();
   endtask
 
@@ -2365,6 +2374,334 @@
     restore_defaults();
   endtask
 
+  // no_l2_flush
+
+  task automatic flush_off_tests();
+    $display("covers: no_l2_flush set and cleared on each thread in traffic with L2 misses and exhausted shares, every row of");
+    $display("covers: the flush request case table with the access edge one cycle either side of the first flush point, the");
+    $display("covers: next episode judged afresh, no_l2_flush with and without no_l2_hold on a thread at its cap, its reset");
+    $display("covers: value, core reset alone and register-port reset alone with the bit set, an access in the first cycle");
+    $display("covers: after each reset ends");
+    flush_off_traffic();
+    flush_off_cases();
+    flush_off_share_exhausted();
+    flush_off_resets();
+    check_all_back("no_l2_flush");
+    read_all_registers();
+  endtask
+
+  // Small issue-queue shares and frequent L2 misses, so that flush points come often on every thread
+  task automatic flush_off_traffic();
+    int order [8];
+    int requests [4];
+    int suppressed [4];
+    order = '{8, 0, 12, 8, 4, 10, 0, 8};
+    traffic_defaults();
+    latency = 12;
+    iq_delay = 10;
+    ev_rate = 120;
+    for (int t = 0; t < 4; t++) begin
+      share_write(RES_IQ, t, 2, 5 + t);
+      requests[t] = model.frq_count[t];
+      suppressed[t] = model.frq_off[t];
+    end
+    cfg_wait_all();
+    dec_on = 1;
+    steps(100);
+    for (int i = 0; i < 8; i++) begin
+      for (int t = 0; t < 4; t++) begin
+        int u;
+        u = (t + i) % 4;
+        cfg_write_reg(REG_THREAD + u, 32'h41 | order[i]);
+        if (t == 2) cfg_read_reg(REG_THREAD + u);
+        cfg_wait_all();
+        steps(urange(20, 80));
+      end
+    end
+    restore_defaults();
+    dec_on = 0;
+    ev_rate = 0;
+    wait_quiet(6000);
+    for (int t = 0; t < 4; t++) begin
+      $display("no_l2_flush traffic: thread %0d, %0d flush requests, %0d flush points suppressed", t, model.frq_count[t] - requests[t],
+               model.frq_off[t] - suppressed[t]);
+      if (model.frq_count[t] == requests[t] || model.frq_off[t] == suppressed[t]) begin
+        model.fail($sformatf("thread %0d met too few flush points in traffic (%0d requests, %0d suppressed)", t,
+                             model.frq_count[t] - requests[t], model.frq_off[t] - suppressed[t]));
+      end
+    end
+  endtask
+
+  // Requests of thread t since its count stood at count: none for a negative at, else one, in cycle at
+  task automatic expect_requests(int t, int count, int at, string label);
+    int n;
+    n = model.frq_count[t] - count;
+    if (at < 0 && n != 0) begin
+      model.fail($sformatf("%s: %0d flush requests of thread %0d, expected none (last in cycle %0d)", label, n, t, model.frq_last[t]));
+    end else if (at >= 0 && (n != 1 || model.frq_last[t] != at)) begin
+      model.fail($sformatf("%s: %0d flush requests of thread %0d, the last in cycle %0d, expected one in cycle %0d", label, n, t,
+                           model.frq_last[t], at));
+    end
+  endtask
+
+  // Thread t at its issue-queue cap of 6, which holds while the scheduler returns no entries
+  task automatic exhaust_share(int t);
+    int id;
+    iq_hold = 1;
+    share_write(RES_IQ, t, 4, 6);
+    cfg_wait_all();
+    send_now(t, 4, 0, id);
+    send_now(t, 2, 0, id);
+    steps(20);
+  endtask
+
+  // An L2 miss episode of thread t, n cycles long from the cycle in which evt_l2_miss rises, with the
+  // share exhausted throughout. It raises one request in cycle first + 2 or none.
+  task automatic miss_episode(int t, int n, bit expect_request, string label);
+    int count;
+    int first;
+    count = model.frq_count[t];
+    evt_l2_miss[t] = 1;
+    first = cycle;
+    steps(n);
+    evt_l2_miss[t] = 0;
+    steps(4);
+    expect_requests(t, count, expect_request ? first + 2 : -1, label);
+  endtask
+
+  localparam int FLUSH_ON = 32'h4F;
+  localparam int FLUSH_OFF = 32'h45;
+
+  // A write of THREAD_CFG[2] between FLUSH_ON and FLUSH_OFF, with evt_l2_miss[2] rising k cycles after
+  // cfg_req. Besides no_l2_flush the write toggles no_demote, so that the picks pin its access edge.
+  // Gives the edge minus the cycle in which the miss rose; the episode's first flush point is the cycle
+  // after that, and an offset of 0 or less puts the new value in it.
+  task automatic flush_edge_write(bit set, int k, output int offset);
+    int id;
+    int change;
+    int count;
+    int first;
+    int last;
+    bit late;
+    count = model.frq_count[2];
+    cfg_write_reg(REG_THREAD + 2, set ? FLUSH_ON : FLUSH_OFF);
+    while (!cfg_req) step();
+    id = model.wr_serial - 1;
+    steps(k);
+    evt_l2_miss[2] = 1;
+    change = cycle;
+    cfg_wait_all();
+    steps(8);
+    offset = -1000;
+    if (!model.write_edges(id, first, last) || first != last) begin
+      model.fail($sformatf("the picks around the write of %02h to THREAD_CFG[2] do not pin its access edge (cycles %0d to %0d)",
+                           set ? FLUSH_ON : FLUSH_OFF, first, last));
+    end else begin
+      offset = first - change;
+      late = offset >= 1;
+      // A set that lands at or before the first flush point suppresses the episode, a clear that lands
+      // after it leaves the episode suppressed
+      expect_requests(2, count, (set != late) ? -1 : change + 2,
+                      $sformatf("no_l2_flush %s at the edge that starts cycle e%s%0d", set ? "set" : "cleared",
+                                (offset < 0) ? "" : "+", offset));
+    end
+
+    // The rest of the episode, after a clear in the same episode where it applies
+    count = model.frq_count[2];
+    if (set && offset <= 0) begin
+      cfg_write_reg(REG_THREAD + 2, FLUSH_OFF);
+      cfg_wait_all();
+    end
+    steps(20);
+    expect_requests(2, count, -1, "no_l2_flush cleared later in a suppressed episode");
+    evt_l2_miss[2] = 0;
+    steps(4);
+  endtask
+
+  // Threads 0 and 2 alone, as for the access edges of the fetch-policy bits, with thread 2 at its cap
+  // under no_l2_hold. Both miss L1, so thread 2 is first exactly when no_demote is set.
+  task automatic flush_off_cases();
+    int offset;
+    int lead_set;
+    int lead_clear;
+    int seen_set [4];
+    int seen_clear [4];
+    bit done;
+    directed_quiet();
+    rep_mode = 0;
+    rep_thread = 2;
+    cfg_write_reg(REG_THREAD + 0, 32'h41);
+    cfg_write_reg(REG_THREAD + 1, 32'h40);
+    cfg_write_reg(REG_THREAD + 2, FLUSH_OFF);
+    cfg_write_reg(REG_THREAD + 3, 32'h40);
+    cfg_wait_all();
+    exhaust_share(2);
+    queue_flush(cycle, 0, 0, 1);
+    steps(4);
+    rep_mode = 3;
+    steps(40);
+    evt_l1d_miss = 4'b0101;
+    steps(4);
+    expect_picks(2'b11, 0, "flush case setup");
+
+    // Bit 0 and bit 1 throughout, and back-to-back episodes with one cycle of evt_l2_miss low between
+    miss_episode(2, 30, 1, "no_l2_flush 0 throughout");
+    evt_l2_miss[2] = 1;
+    steps(10);
+    evt_l2_miss[2] = 0;
+    step();
+    miss_episode(2, 30, 1, "episode after one cycle without the miss");
+    cfg_write_reg(REG_THREAD + 2, FLUSH_ON);
+    cfg_wait_all();
+    steps(4);
+    expect_picks(2'b11, 2, "no_demote with no_l2_flush");
+    miss_episode(2, 30, 0, "no_l2_flush 1 throughout");
+    miss_episode(2, 30, 0, "no_l2_flush 1 throughout, next episode");
+
+    // Set and cleared around the first flush point. The edge lies a phase-dependent number of cycles
+    // behind cfg_req, so each write aims the miss at the edge that the last write of its kind found, and
+    // then one and two cycles either side. The loop stops once both kinds have landed at offsets -1 to 2.
+    cfg_write_reg(REG_THREAD + 2, FLUSH_OFF);
+    cfg_wait_all();
+    steps(4);
+    for (int i = 0; i < 4; i++) begin
+      seen_set[i] = 0;
+      seen_clear[i] = 0;
+    end
+    lead_set = 0;
+    lead_clear = 0;
+    done = 0;
+    for (int i = 0; i < 40 && !done; i++) begin
+      int aim;
+      int k;
+      aim = (i % 4 == 0) ? 0 : (i % 4 == 1) ? 1 : (i % 4 == 2) ? -1 : 2;
+      k = (lead_set - aim < 0) ? 0 : lead_set - aim;
+      steps(urange(0, 9));
+      flush_edge_write(1, k, offset);
+      if (offset >= -1 && offset <= 2) seen_set[offset + 1]++;
+      if (offset > -1000) lead_set = k + offset;
+      if (offset <= 0) begin
+        cfg_write_reg(REG_THREAD + 2, FLUSH_ON);
+        cfg_wait_all();
+      end
+      k = (lead_clear - aim < 0) ? 0 : lead_clear - aim;
+      steps(urange(0, 9));
+      flush_edge_write(0, k, offset);
+      if (offset >= -1 && offset <= 2) seen_clear[offset + 1]++;
+      if (offset > -1000) lead_clear = k + offset;
+      done = 1;
+      for (int j = 0; j < 4; j++) done &= seen_set[j] > 0 && seen_clear[j] > 0;
+    end
+    $display("no_l2_flush edges: set at e-1..e+2 %0d %0d %0d %0d times, cleared %0d %0d %0d %0d times", seen_set[0], seen_set[1],
+             seen_set[2], seen_set[3], seen_clear[0], seen_clear[1], seen_clear[2], seen_clear[3]);
+    if (!done) model.fail("too few no_l2_flush writes landed one cycle either side of the first flush point");
+    rep_mode = 1;
+    step();
+    evt_l1d_miss = '0;
+    evt_l2_miss = '0;
+    iq_hold = 0;
+    restore_defaults();
+    wait_quiet(3000);
+  endtask
+
+  // Thread 1 at its cap under L2 misses with no_l2_flush alone, then with no_l2_hold as well. All threads
+  // miss L1 and thread 1 alone has no_demote, so it is the best pick whenever it is not held.
+  task automatic flush_off_share_exhausted();
+    int best;
+    int any;
+    directed_quiet();
+    exhaust_share(1);
+    evt_l1d_miss = 4'b1111;
+    cfg_write_reg(REG_THREAD + 1, 32'h4B);
+    cfg_wait_all();
+    step();
+    for (int episode = 0; episode < 2; episode++) begin
+      int count;
+      count = model.frq_count[1];
+      evt_l2_miss[1] = 1;
+      steps(2);
+      count_picks(30, 1, best, any);
+      if (any != 0) model.fail($sformatf("thread 1 with no_l2_flush alone picked in %0d cycles of its L2 miss", any));
+      evt_l2_miss[1] = 0;
+      steps(6);
+      expect_requests(1, count, -1, "no_l2_flush alone");
+    end
+
+    cfg_write_reg(REG_THREAD + 1, 32'h4F);
+    cfg_wait_all();
+    step();
+    for (int episode = 0; episode < 2; episode++) begin
+      int count;
+      count = model.frq_count[1];
+      evt_l2_miss[1] = 1;
+      steps(2);
+      count_picks(30, 1, best, any);
+      if (best != 30) model.fail($sformatf("thread 1 with no_l2_hold and no_l2_flush was the best pick in %0d of 30 cycles of its L2 miss", best));
+      evt_l2_miss[1] = 0;
+      steps(6);
+      expect_requests(1, count, -1, "no_l2_hold and no_l2_flush");
+    end
+
+    // Cleared again, the next episode raises its request
+    cfg_write_reg(REG_THREAD + 1, 32'h47);
+    cfg_wait_all();
+    step();
+    miss_episode(1, 30, 1, "no_l2_flush cleared between episodes");
+    step();
+    evt_l1d_miss = '0;
+    iq_hold = 0;
+    restore_defaults();
+    wait_quiet(3000);
+  endtask
+
+  // Core reset alone clears no_l2_flush, register-port reset alone keeps it. Each reset is followed by a
+  // read whose request rises in the first cfg_clk cycle after the reset ends.
+  task automatic flush_off_resets();
+    int count;
+    directed_quiet();
+    exhaust_share(3);
+    cfg_write_reg(REG_THREAD + 3, 32'h49);
+    cfg_wait_all();
+    step();
+    miss_episode(3, 20, 0, "no_l2_flush before a core reset");
+    @(posedge clk);
+    core_assert_req = 1;
+    wait_cycles(urange(4, 8) + 1);
+    core_release_req = 1;
+    wait (rst_n === 1'b1);
+    @(posedge cfg_clk);
+    cfg_access(0, REG_THREAD + 3, 0, MODE_VALUE, 32'h41);
+    while (cycle <= core_first) @(posedge clk);
+    cfg_wait_all();
+    directed_quiet();
+    exhaust_share(3);
+    miss_episode(3, 20, 1, "after a core reset");
+
+    // The episode runs through the register-port reset
+    exhaust_share(1);
+    cfg_write_reg(REG_THREAD + 1, 32'h49);
+    cfg_wait_all();
+    step();
+    count = model.frq_count[1];
+    evt_l2_miss[1] = 1;
+    steps(2);
+    cfg_reset(urange(4, 6));
+    cfg_access(0, REG_THREAD + 1, 0, MODE_VALUE, 32'h49);
+    cfg_wait_all();
+    steps(10);
+    evt_l2_miss[1] = 0;
+    steps(4);
+    expect_requests(1, count, -1, "no_l2_flush across a register-port reset");
+    miss_episode(1, 20, 0, "no_l2_flush after a register-port reset");
+    cfg_write_reg(REG_THREAD + 1, 32'h41);
+    cfg_wait_all();
+    step();
+    miss_episode(1, 20, 1, "no_l2_flush cleared after a register-port reset");
+    iq_hold = 0;
+    restore_defaults();
+    wait_quiet(3000);
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -2375,6 +2712,7 @@
       "shares": test_shares();
       "reset": test_reset();
       "regs": test_regs();
+      "no_l2_flush": flush_off_tests();
       default: model.fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
