// Khella-DU reference model, cycle-stamped transactions for the testbench scoreboard
package kdu_ref_pkg;

  import kdu_pkg::*;

  localparam int POOL = 65536;
  localparam int RING = 1024;
  localparam int HIST = 64;
  localparam int NEVER = 32'h3fff_ffff;

  localparam int RES_IQ = 0;
  localparam int RES_INT = 1;
  localparam int RES_FP = 2;
  localparam int RES_ROB = 3;

  // Physical holdings behind the free counts, which move at other times than the thread's use
  localparam int HELD_INT = 4;
  localparam int HELD_FP = 5;
  localparam int HELD_ROW = 6;
  localparam int COUNTS = 7;

  localparam int HOLD_NONE = 0;
  localparam int HOLD_MISPREDICT = 1;
  localparam int HOLD_FAULT = 2;

  localparam int TAG_FREE = 0;
  localparam int TAG_ARCH = 1;
  localparam int TAG_LIVE = 2;

  // Register map
  localparam int REG_THREAD = 8'h00;
  localparam int REG_IQ = 8'h10;
  localparam int REG_INT = 8'h20;
  localparam int REG_FP = 8'h30;
  localparam int REG_ROB = 8'h40;
  localparam int REG_USE_A = 8'h50;
  localparam int REG_USE_B = 8'h60;
  localparam int REG_FREE = 8'h70;
  localparam int REG_ID = 8'h7F;

  class kdu_ref_model;

    int pregs;
    int ntags;
    int cycle;
    real now_ns;
    int errors;
    int max_errors;
    int verbose;

    // Core reset state
    bit in_reset;
    int first_cycle;

    // Micro-op records
    int next_id;
    int u_tid [POOL];
    logic [63:0] u_bits [POOL];
    int u_cls [POOL];
    int u_arch [POOL];
    int u_arrive [POOL];
    int u_d0 [POOL];
    int u_ren [POOL];
    int u_rowrec [POOL];
    int u_slot [POOL];
    int u_new [POOL];
    int u_old [POOL];
    int u_exc [POOL];
    int u_cmp [POOL];
    int u_sqflush [POOL];
    int u_drain_ok [POOL];
    bit u_killed [POOL];
    bit u_discard [POOL];
    bit u_squashed [POOL];
    bit u_gone [POOL];
    bit u_mark [POOL];
    bit u_doomed [POOL];
    bit u_stall [POOL];

    // ROB row records
    int next_rowrec;
    int rr_phys [POOL];
    int rr_tid [POOL];
    int rr_alloc [POOL];
    int rr_fin [POOL];
    bit rr_keep [POOL];
    bit rr_rel [POOL];
    int rr_ord [POOL];
    int phys_rec [64];

    // Per-thread queue and ROB order
    int qb [4][RING];
    int qh [4];
    int qt [4];
    int rb [4][RING];
    int rh [4];
    int rt [4];
    int next_slot [4];
    int tail_rec [4];
    int rows_held [4];

    // Groups between D0 and ren_
    bit gp_valid [8];
    int gp_d [8];
    int gp_tid [8];
    int gp_n [8];
    int gp_ids [8][4];
    bit gp_killed [8];

    // Tags and rename maps
    int tag_state [3][512];
    int tag_owner [3][512];
    int pops [3];
    int unknown_held [3];
    int spec_map [4][3][32];
    int com_map [4][3][32];
    int rows_since_reset;
    bit rows_in_order;

    // Holds
    int hold [4];
    int hold_id [4];

    // Flush and drain gate
    int last_flush [4];
    int last_open [4];
    bit fl_valid [HIST];
    int fl_cyc [HIST];
    int fl_tid [HIST];
    int fl_rob [HIST];
    bit fl_all [HIST];
    int gate_cyc [HIST];
    bit gate_open_h [HIST][4];
    int drainable [4];
    int drainable_int [4];
    int drainable_fp [4];

    // Credits expected from flushes
    int exp_cred_cyc [HIST];
    int exp_cred [HIST][4];

    // Dispatch history
    int d0_cyc [HIST];
    int d0_tid [HIST];
    int d0_n [HIST];
    int disp_cum [4];
    int gone_cum [4];
    int disp_hist [HIST][4];
    int gone_hist [HIST][4];
    int hist_cyc [HIST];
    int starve [4];
    int last_ret [4];

    // Resource use, with decrements whose arrival in the block is uncertain
    int use_alloc [4][COUNTS];
    int use_dec [4][COUNTS];
    int de_t [RING];
    int de_r [RING];
    int de_amt [RING];
    int de_maybe [RING];
    int de_sure [RING];
    int de_head;
    int de_tail;
    bit cache_valid;
    int cache_d;
    int cache_lo [4][COUNTS];
    int cache_hi [4][COUNTS];
    int last_disp;

    // Selector inputs and snapshots
    int rep_cyc [HIST];
    int rep_cnt [HIST][4];
    int ev_cyc [HIST];
    logic [3:0] ev_l1d [HIST];
    logic [3:0] ev_l2 [HIST];
    logic [15:0] ev_lcb [HIST];
    int front_lo [4];
    int front_hi [4];
    int sn_cyc [HIST];
    int sn_flo [HIST][4];
    int sn_fhi [HIST][4];
    logic [3:0] sn_elig [HIST];
    logic [3:0] sn_dem [HIST];
    bit sn_unsure [HIST];
    int sn_disp [HIST][4];
    int pk_cyc [HIST];
    logic [1:0] pk_valid [HIST];
    logic [3:0] pk_tid [HIST];
    bit hyp_alive [16];
    int fetch_checked;
    bit event_slack;

    // Flush requests
    bit frq_armed [4];
    int take_cyc;
    int take_tid;
    int take_need [4];
    int frq_count [4];

    // Registers
    int reg_val [256];
    int reg_alt [256];
    int reg_amb_until [256];
    int cfg_cycle_seen;
    bit cfg_dirty;
    int cres [2][4][4];
    int ccap [2][4][4];

    // Statistics
    int stat_disp;
    int stat_ret;
    int stat_groups;
    longint stat_trip_sum;
    int stat_trip_n;
    int stat_flushes;
    int stat_kills;
    int stat_discards;
    int stat_drains;
    int stat_faults;
    int stat_mispredicts;
    int stat_holds;
    int stat_flush_req;

    function new(int pregs_value);
      pregs = pregs_value;
      ntags = pregs_value - 128;
      errors = 0;
      max_errors = 5;
      verbose = 0;
      cfg_dirty = 1;
      cfg_cycle_seen = -1;
      cycle = 0;
      next_id = 0;
      next_rowrec = 0;
      in_reset = 1;
      first_cycle = NEVER;
      for (int a = 0; a < 256; a++) begin
        reg_val[a] = reg_default(a);
        reg_alt[a] = reg_val[a];
        reg_amb_until[a] = -1;
      end
      reset_state();
    endfunction

    // The block's own PREGS, read from its ID register before any traffic
    function void set_pregs(int value);
      cfg_dirty = 1;
      pregs = value;
      ntags = value - 128;
      for (int a = 0; a < 256; a++) begin
        reg_val[a] = reg_default(a);
        reg_alt[a] = reg_val[a];
        reg_amb_until[a] = -1;
      end
    endfunction

    function void fail(string msg);
      errors++;
      $display("ERROR at %0.3f ns, cycle %0d: %s", now_ns, cycle, msg);
    endfunction

    function int hi(int x);
      return x & (HIST - 1);
    endfunction

    // Registers

    function int reg_default(int a);
      if (a >= REG_THREAD && a < REG_THREAD + 4) return 32'h41;
      if (a >= REG_IQ && a < REG_IQ + 4) return (64 << 16) | 4;
      if (a >= REG_INT && a < REG_INT + 4) return (ntags << 16) | 8;
      if (a >= REG_FP && a < REG_FP + 4) return (ntags << 16) | 8;
      if (a >= REG_ROB && a < REG_ROB + 4) return (64 << 16) | 2;
      return 0;
    endfunction

    function int reg_mask(int a);
      if (a >= REG_THREAD && a < REG_THREAD + 4) return 32'h0000_00F1;
      if (a >= REG_IQ && a < REG_IQ + 4) return 32'h007F_007F;
      if (a >= REG_INT && a < REG_INT + 4) return 32'h01FF_01FF;
      if (a >= REG_FP && a < REG_FP + 4) return 32'h01FF_01FF;
      if (a >= REG_ROB && a < REG_ROB + 4) return 32'h007F_007F;
      return 0;
    endfunction

    function bit reg_writable(int a);
      return reg_mask(a) != 0;
    endfunction

    function bit reg_unsure(int a);
      return reg_amb_until[a] >= cycle;
    endfunction

    function int reg_get(int a, int variant);
      if (variant != 0 && reg_unsure(a)) return reg_alt[a];
      return reg_val[a];
    endfunction

    function bit cfg_enable(int t, int variant);
      return reg_get(REG_THREAD + t, variant) & 1;
    endfunction

    function int cfg_lcb(int t, int variant);
      return (reg_get(REG_THREAD + t, variant) >> 4) & 15;
    endfunction

    function void refresh_cfg();
      if (!cfg_dirty && cfg_cycle_seen == cycle) return;
      for (int v = 0; v < 2; v++) begin
        for (int r = 0; r < 4; r++) begin
          for (int t = 0; t < 4; t++) begin
            int a;
            a = ((r == RES_IQ) ? REG_IQ : (r == RES_INT) ? REG_INT : (r == RES_FP) ? REG_FP : REG_ROB) + t;
            cres[v][r][t] = reg_get(a, v) & 16'hFFFF;
            ccap[v][r][t] = (reg_get(a, v) >> 16) & 16'hFFFF;
          end
        end
      end
      cfg_cycle_seen = cycle;
      cfg_dirty = 0;
    endfunction

    function int cfg_res(int r, int t, int variant);
      refresh_cfg();
      return cres[variant != 0][r][t];
    endfunction

    function int cfg_cap(int r, int t, int variant);
      refresh_cfg();
      return ccap[variant != 0][r][t];
    endfunction

    function bit thread_cfg_unsure();
      for (int t = 0; t < 4; t++) begin
        if (reg_unsure(REG_THREAD + t)) return 1;
      end
      return 0;
    endfunction

    // A write is in doubt from the request until shortly after its acknowledge
    function void reg_write_start(int a, int data);
      if (!reg_writable(a)) return;
      cfg_dirty = 1;
      reg_alt[a] = data & reg_mask(a);
      reg_amb_until[a] = NEVER;
    endfunction

    function void reg_write_done(int a, int data);
      if (!reg_writable(a)) return;
      cfg_dirty = 1;
      reg_alt[a] = reg_val[a];
      reg_val[a] = data & reg_mask(a);
      reg_amb_until[a] = cycle + 3;
    endfunction

    // A register-port reset may or may not have let the write land
    function void reg_write_lost(int a, int data);
      if (!reg_writable(a)) return;
      cfg_dirty = 1;
      reg_alt[a] = data & reg_mask(a);
      reg_amb_until[a] = NEVER;
    endfunction

    // A write performed before a core reset, which then restored the default
    function void reg_write_undone(int a, int data);
      if (!reg_writable(a)) return;
      reg_write_lost(a, data);
      reg_val[a] = reg_default(a);
      reg_resolve(a, reg_val[a]);
    endfunction

    // A read after an interrupted write tells whether the write landed
    function void reg_resolve(int a, int value);
      if (!reg_writable(a)) return;
      cfg_dirty = 1;
      if (value == reg_alt[a]) reg_val[a] = reg_alt[a];
      reg_alt[a] = reg_val[a];
      reg_amb_until[a] = -1;
    endfunction

    function int total_of(int r);
      return (r == RES_IQ) ? IQ_ENTRIES : (r == RES_ROB) ? ROB_ROWS : ntags;
    endfunction

    // Expected value of a register read, when the read can be judged at all
    function bit reg_expect(int a, output int value, output int alt);
      int t;
      alt = -1;
      if (reg_writable(a)) begin
        value = reg_val[a];
        if (reg_unsure(a)) alt = reg_alt[a];
        return 1;
      end
      if (a == REG_ID) begin
        value = (32'h4B44 << 16) | pregs;
        return 1;
      end
      t = a & 3;
      if (a >= REG_USE_A && a < REG_USE_A + 4) begin
        value = (quiet_use(t, RES_ROB) << 16) | quiet_use(t, RES_IQ);
        return 1;
      end
      if (a >= REG_USE_B && a < REG_USE_B + 4) begin
        value = (quiet_use(t, RES_FP) << 16) | quiet_use(t, RES_INT);
        return 1;
      end
      if (a == REG_FREE) begin
        value = ((ntags - quiet_use(0, RES_FP) - quiet_use(1, RES_FP) - quiet_use(2, RES_FP) - quiet_use(3, RES_FP)) << 16)
              | (ntags - quiet_use(0, RES_INT) - quiet_use(1, RES_INT) - quiet_use(2, RES_INT) - quiet_use(3, RES_INT));
        return 1;
      end
      value = 0;
      return 1;
    endfunction

    function int quiet_use(int t, int r);
      return use_alloc[t][r] - use_dec[t][r] - pending_dec(t, r);
    endfunction

    function int pending_dec(int t, int r);
      int sum;
      sum = 0;
      for (int e = de_head; e < de_tail; e++) begin
        if (de_t[e % RING] == t && de_r[e % RING] == r) sum += de_amt[e % RING];
      end
      return sum;
    endfunction

    // Core reset

    function void core_reset_assert();
      in_reset = 1;
      cfg_dirty = 1;
      for (int a = 0; a < 256; a++) begin
        if (reg_writable(a)) begin
          if (reg_amb_until[a] == NEVER) begin
            reg_val[a] = reg_default(a);
          end else begin
            reg_val[a] = reg_default(a);
            reg_alt[a] = reg_val[a];
            reg_amb_until[a] = -1;
          end
        end
      end
    endfunction

    function void core_reset_release(int first);
      first_cycle = first;
    endfunction

    function void reset_state();
      for (int t = 0; t < 4; t++) begin
        qh[t] = 0;
        qt[t] = 0;
        rh[t] = 0;
        rt[t] = 0;
        next_slot[t] = 0;
        tail_rec[t] = -1;
        rows_held[t] = 0;
        hold[t] = HOLD_NONE;
        hold_id[t] = -1;
        last_flush[t] = -100;
        last_open[t] = -50;
        drainable[t] = 0;
        drainable_int[t] = 0;
        drainable_fp[t] = 0;
        disp_cum[t] = 0;
        gone_cum[t] = 0;
        starve[t] = 0;
        last_ret[t] = -1000;
        front_lo[t] = 0;
        front_hi[t] = 0;
        frq_armed[t] = 1;
        frq_count[t] = 0;
        for (int r = 0; r < COUNTS; r++) begin
          use_alloc[t][r] = 0;
          use_dec[t][r] = 0;
        end
        for (int c = 1; c < 3; c++) begin
          for (int a = 0; a < 32; a++) begin
            spec_map[t][c][a] = 32 * t + a;
            com_map[t][c][a] = 32 * t + a;
          end
        end
      end
      for (int c = 0; c < 3; c++) begin
        pops[c] = 0;
        unknown_held[c] = 0;
        for (int g = 0; g < 512; g++) begin
          tag_state[c][g] = (g < 128) ? TAG_ARCH : TAG_FREE;
          tag_owner[c][g] = -1;
        end
      end
      for (int i = 0; i < 8; i++) gp_valid[i] = 0;
      for (int i = 0; i < HIST; i++) begin
        fl_valid[i] = 0;
        fl_cyc[i] = -1000;
        exp_cred_cyc[i] = -1000;
        d0_cyc[i] = -1000;
        hist_cyc[i] = -1000;
        rep_cyc[i] = -1000;
        ev_cyc[i] = -1000;
        sn_cyc[i] = -1000;
        pk_cyc[i] = -1000;
        gate_cyc[i] = -1000;
      end
      // Rotating priority: 0 in the first cycle, one up each cycle, then thread numbers upward
      for (int h = 0; h < 16; h++) hyp_alive[h] = (h == 3);
      de_head = 0;
      de_tail = 0;
      cache_valid = 0;
      last_disp = 3;
      take_cyc = -1000;
      rows_since_reset = 0;
      rows_in_order = 1;
      for (int r = 0; r < 64; r++) phys_rec[r] = -1;
    endfunction

    function void start_cycle(int x, real t_ns);
      cycle = x;
      now_ns = t_ns;
      if (in_reset && x == first_cycle) begin
        in_reset = 0;
        reset_state();
        exp_cred_cyc[hi(x)] = x;
        for (int t = 0; t < 4; t++) exp_cred[hi(x)][t] = QUEUE_DEPTH;
      end
      cache_valid = 0;
      while (de_head < de_tail && de_sure[de_head % RING] <= x - 8) begin
        use_dec[de_t[de_head % RING]][de_r[de_head % RING]] += de_amt[de_head % RING];
        de_head++;
      end
    endfunction

    // Use ranges seen by a decision made in cycle d

    function void add_dec(int t, int r, int amount, int maybe, int sure);
      int e;
      if (amount == 0) return;
      if (de_tail - de_head >= RING) begin
        use_dec[de_t[de_head % RING]][de_r[de_head % RING]] += de_amt[de_head % RING];
        de_head++;
      end
      cache_valid = 0;
      e = de_tail % RING;
      de_t[e] = t;
      de_r[e] = r;
      de_amt[e] = amount;
      de_maybe[e] = maybe;
      de_sure[e] = sure;
      de_tail++;
    endfunction

    // A release first seen by the decision of cycle first. Where the cycle of the release itself is not
    // known, it may have been seen any time before.
    function void add_release(int t, int r, int amount, int first, bit exact, int extra);
      add_dec(t, r, amount, exact ? first : first - 100, first + extra);
    endfunction

    function void use_range(int t, int r, int d, output int lo, output int hi_use);
      if (!(cache_valid && cache_d == d)) fill_cache(d);
      lo = cache_lo[t][r];
      hi_use = cache_hi[t][r];
    endfunction

    function void fill_cache(int d);
      int m [4][COUNTS];
      for (int t = 0; t < 4; t++) begin
        for (int r = 0; r < COUNTS; r++) begin
          cache_hi[t][r] = use_alloc[t][r] - use_dec[t][r];
          m[t][r] = 0;
        end
      end
      for (int e = de_head; e < de_tail; e++) begin
        int k;
        k = e % RING;
        if (de_sure[k] <= d) cache_hi[de_t[k]][de_r[k]] -= de_amt[k];
        else if (de_maybe[k] <= d) m[de_t[k]][de_r[k]] += de_amt[k];
      end
      for (int t = 0; t < 4; t++) begin
        m[t][RES_INT] += drainable_int[t];
        m[t][RES_FP] += drainable_fp[t];
        m[t][HELD_INT] += drainable_int[t];
        m[t][HELD_FP] += drainable_fp[t];
        if (drainable[t] > 0) m[t][RES_ROB] += drainable[t] / 4 + 1;
        if (drainable[t] > 0) m[t][HELD_ROW] += drainable[t] / 4 + 1;
        for (int r = 0; r < COUNTS; r++) begin
          cache_lo[t][r] = cache_hi[t][r] - m[t][r];
          if (cache_lo[t][r] < 0) cache_lo[t][r] = 0;
        end
      end
      cache_d = d;
      cache_valid = 1;
    endfunction

    // Share check of the specification, evaluated on one set of use figures
    function int held_of(int r);
      return (r == RES_INT) ? HELD_INT : (r == RES_FP) ? HELD_FP : (r == RES_ROB) ? HELD_ROW : RES_IQ;
    endfunction

    function bit share_ok(int t, int r, int k, int variant, int use_of [4], int held [4]);
      int total;
      int sum_res;
      int pool_free;
      int over_now;
      int over_new;
      int sum_use;
      if (k == 0) return 1;
      total = total_of(r);
      if (use_of[t] + k > cfg_cap(r, t, variant)) return 0;
      sum_res = 0;
      sum_use = 0;
      pool_free = 0;
      for (int u = 0; u < 4; u++) begin
        sum_res += cfg_res(r, u, variant);
        sum_use += held[u];
      end
      pool_free = (total - sum_res > 0) ? total - sum_res : 0;
      for (int u = 0; u < 4; u++) begin
        if (use_of[u] > cfg_res(r, u, variant)) pool_free -= use_of[u] - cfg_res(r, u, variant);
      end
      over_now = use_of[t] - cfg_res(r, t, variant);
      if (over_now < 0) over_now = 0;
      over_new = use_of[t] + k - cfg_res(r, t, variant);
      if (over_new < 0) over_new = 0;
      // An allocation within the thread's own reservation takes nothing from the pool, even when
      // other threads have pushed the pool below zero
      if (over_new > over_now && over_new - over_now > pool_free) return 0;
      if (k > total - sum_use) return 0;
      return 1;
    endfunction

    // Needs of the first n queued micro-ops of thread t
    function void prefix_needs(int t, int n, output int need [4]);
      int ints;
      int fps;
      ints = 0;
      fps = 0;
      for (int i = 0; i < n; i++) begin
        int id;
        id = qb[t][(qh[t] + i) % RING];
        if (u_cls[id % POOL] == 1) ints++;
        if (u_cls[id % POOL] == 2) fps++;
      end
      need[RES_IQ] = n;
      need[RES_INT] = ints;
      need[RES_FP] = fps;
      if (next_slot[t] == 0) need[RES_ROB] = 1;
      else need[RES_ROB] = (n > 4 - next_slot[t]) ? 1 : 0;
    endfunction

    // worst = 1 takes every use at its highest (a pass is then certain), 0 at its lowest
    function bit prefix_ok(int t, int n, int d, bit worst, int variant);
      int need [4];
      int use_of [4];
      int held [4];
      int lo;
      int h;
      prefix_needs(t, n, need);
      for (int r = 0; r < 4; r++) begin
        for (int u = 0; u < 4; u++) begin
          use_range(u, r, d, lo, h);
          use_of[u] = worst ? h : lo;
          use_range(u, held_of(r), d, lo, h);
          held[u] = worst ? h : lo;
        end
        if (!share_ok(t, r, need[r], variant, use_of, held)) return 0;
      end
      return 1;
    endfunction

    function int avail(int t, int d);
      int n;
      n = 0;
      while (n < 4 && qh[t] + n < qt[t] && u_arrive[qb[t][(qh[t] + n) % RING] % POOL] <= d - 2) n++;
      return n;
    endfunction

    function bit flushed_at(int t, int x);
      return fl_valid[hi(x)] && fl_cyc[hi(x)] == x && fl_tid[hi(x)] == t;
    endfunction

    // Decode

    function int add_uop(int t, logic [63:0] bits, int x);
      int id;
      int k;
      id = next_id;
      next_id++;
      k = id % POOL;
      if (id >= POOL && !u_gone[k] && !u_killed[k]) fail($sformatf("model record %0d reused while its micro-op is still live", k));
      u_tid[k] = t;
      u_bits[k] = bits;
      u_cls[k] = (bits[63:62] == 2'd3) ? 0 : bits[63:62];
      u_arch[k] = bits[61:57];
      u_arrive[k] = x;
      u_d0[k] = -1;
      u_ren[k] = -1;
      u_rowrec[k] = -1;
      u_slot[k] = -1;
      u_new[k] = 0;
      u_old[k] = 0;
      u_exc[k] = 0;
      u_cmp[k] = -1;
      u_sqflush[k] = -1;
      u_drain_ok[k] = -1;
      u_killed[k] = 0;
      u_discard[k] = 0;
      u_squashed[k] = 0;
      u_gone[k] = 0;
      u_mark[k] = 0;
      u_doomed[k] = 0;
      u_stall[k] = 0;
      if (qt[t] - qh[t] >= QUEUE_DEPTH) fail($sformatf("decode overran the queue of thread %0d", t));
      qb[t][qt[t] % RING] = id;
      qt[t]++;
      return id;
    endfunction

    // Credits: derive the D0 decision of the previous cycle
    function void check_credits(logic [27:0] cred);
      int x;
      int d;
      int n [4];
      int expect_flush;
      int chosen;
      int count;
      x = cycle;
      d = x - 1;
      chosen = -1;
      count = 0;
      for (int t = 0; t < 4; t++) begin
        expect_flush = (exp_cred_cyc[hi(x)] == x) ? exp_cred[hi(x)][t] : 0;
        n[t] = cred[7*t +: 7] - expect_flush;
        if (n[t] < 0 || n[t] > 4) begin
          fail($sformatf("dec_credit_count thread %0d is %0d, model expects %0d from flushes or reset plus 0..4 from dispatch",
                         t, cred[7*t +: 7], expect_flush));
          n[t] = 0;
        end
        if (n[t] > 0) begin
          count++;
          chosen = t;
        end
      end
      if (count > 1) begin
        fail($sformatf("credits show dispatch of %0d threads in one D0 cycle (%0d %0d %0d %0d)", count, n[0], n[1], n[2], n[3]));
        return;
      end
      d0_cyc[hi(d)] = d;
      d0_tid[hi(d)] = chosen;
      d0_n[hi(d)] = (chosen >= 0) ? n[chosen] : 0;
      judge_dispatch(d, chosen, (chosen >= 0) ? n[chosen] : 0);
      if (chosen >= 0) allocate(d, chosen, n[chosen]);
      gp_valid[d % 8] = (chosen >= 0);
      if (chosen < 0) gp_valid[d % 8] = 0;
      for (int t = 0; t < 4; t++) disp_hist[hi(d)][t] = disp_cum[t];
    endfunction

    function void judge_dispatch(int d, int t, int n);
      int m;
      bit any_candidate;
      bit certain [4];
      for (int u = 0; u < 4; u++) begin
        certain[u] = 0;
        if (cfg_enable(u, 0) && cfg_enable(u, 1) && avail(u, d) >= 1 && !flushed_at(u, d - 1)) begin
          certain[u] = prefix_ok(u, 1, d, 1, 0) && prefix_ok(u, 1, d, 1, 1);
        end
      end
      any_candidate = certain[0] | certain[1] | certain[2] | certain[3];
      // Round robin from the thread after the last one picked, when every candidate is certain
      begin
        bit known;
        int expect_t;
        known = 1;
        for (int u = 0; u < 4; u++) begin
          bit possible;
          possible = (cfg_enable(u, 0) || cfg_enable(u, 1)) && avail(u, d) >= 1 && !flushed_at(u, d - 1)
                     && (prefix_ok(u, 1, d, 0, 0) || prefix_ok(u, 1, d, 0, 1));
          if (possible != certain[u]) known = 0;
        end
        expect_t = -1;
        for (int i = 1; i <= 4; i++) begin
          if (expect_t < 0 && certain[(last_disp + i) % 4]) expect_t = (last_disp + i) % 4;
        end
        if (known && expect_t >= 0 && t >= 0 && t != expect_t) begin
          fail($sformatf("D0 cycle %0d dispatched thread %0d, round robin after thread %0d gives thread %0d", d, t, last_disp, expect_t));
        end
      end
      if (t < 0) begin
        if (any_candidate) begin
          for (int u = 0; u < 4; u++) begin
            if (certain[u]) begin
              fail($sformatf("no dispatch in D0 cycle %0d although thread %0d has %0d queued micro-ops that pass every share check (%s; %s)",
                             d, u, avail(u, d), queue_text(u, d), share_text(u, d)));
              break;
            end
          end
        end
      end else begin
        m = avail(t, d);
        if (n > m) fail($sformatf("D0 cycle %0d dispatched %0d micro-ops of thread %0d, only %0d were queued and visible", d, n, t, m));
        if (!cfg_enable(t, 0) && !cfg_enable(t, 1)) fail($sformatf("D0 cycle %0d dispatched disabled thread %0d", d, t));
        if (flushed_at(t, d - 1)) fail($sformatf("D0 cycle %0d dispatched thread %0d in the cycle after its flush", d, t));
        if (n <= m && !prefix_ok(t, n, d, 0, 0) && !prefix_ok(t, n, d, 0, 1)) begin
          fail($sformatf("D0 cycle %0d dispatched %0d micro-ops of thread %0d beyond a cap, reservation pool or free count (%s)",
                         d, n, t, share_text(t, d)));
        end
        for (int p = n + 1; p <= m; p++) begin
          if (prefix_ok(t, p, d, 1, 0) && prefix_ok(t, p, d, 1, 1)) begin
            fail($sformatf("D0 cycle %0d dispatched %0d micro-ops of thread %0d, a prefix of %0d passes every check (%s; %s)",
                           d, n, t, p, queue_text(t, d), share_text(t, d)));
            break;
          end
        end
      end
      for (int u = 0; u < 4; u++) begin
        if (certain[u] && u != t) starve[u]++;
        else starve[u] = 0;
        if (starve[u] > 4) begin
          fail($sformatf("thread %0d passed the share check for 5 D0 cycles running and was never dispatched", u));
          starve[u] = 0;
        end
      end
    endfunction

    function string queue_text(int t, int d);
      string s;
      s = $sformatf("next slot %0d, classes", next_slot[t]);
      for (int i = 0; i < avail(t, d); i++) s = {s, $sformatf(" %0d", u_cls[qb[t][(qh[t] + i) % RING] % POOL])};
      return s;
    endfunction

    function string share_text(int t, int d);
      string s;
      int lo;
      int h;
      s = "";
      for (int r = 0; r < 4; r++) begin
        s = {s, (r == 0) ? "iq" : (r == 1) ? " int" : (r == 2) ? " fp" : " rows"};
        for (int u = 0; u < 4; u++) begin
          use_range(u, r, d, lo, h);
          s = {s, $sformatf(" t%0d %0d..%0d/%0d/%0d", u, lo, h, cfg_res(r, u, 0), cfg_cap(r, u, 0))};
        end
        s = {s, ";"};
      end
      return {s, " (use/reserve/cap)"};
    endfunction

    // Allocation at the D0 edge: ROB slots, tags in lane order, counters
    function void allocate(int d, int t, int n);
      int slot;
      int rec;
      int need [4];
      if (n > qt[t] - qh[t]) n = qt[t] - qh[t];
      prefix_needs(t, n, need);
      gp_d[d % 8] = d;
      gp_tid[d % 8] = t;
      gp_n[d % 8] = n;
      gp_killed[d % 8] = flushed_at(t, d);
      for (int i = 0; i < n; i++) begin
        int id;
        int k;
        id = qb[t][qh[t] % RING];
        qh[t]++;
        k = id % POOL;
        gp_ids[d % 8][i] = id;
        u_d0[k] = d;
        slot = next_slot[t];
        if (slot == 0) begin
          rec = next_rowrec % POOL;
          next_rowrec++;
          rr_phys[rec] = -1;
          rr_tid[rec] = t;
          rr_alloc[rec] = 0;
          rr_fin[rec] = 0;
          rr_keep[rec] = 0;
          rr_rel[rec] = 0;
          rr_ord[rec] = rows_since_reset;
          tail_rec[t] = rec;
          rows_held[t]++;
          rows_since_reset++;
        end
        rec = tail_rec[t];
        rr_alloc[rec]++;
        u_rowrec[k] = rec;
        u_slot[k] = slot;
        next_slot[t] = (slot + 1) % 4;
        if (u_cls[k] != 0) begin
          if (pops[u_cls[k]] < ntags) u_new[k] = 128 + pops[u_cls[k]];
          else u_new[k] = -1;
          pops[u_cls[k]]++;
        end else begin
          u_new[k] = 0;
        end
        rb[t][rt[t] % RING] = id;
        rt[t]++;
        disp_cum[t]++;
        stat_disp++;
      end
      cache_valid = 0;
      use_alloc[t][RES_IQ] += need[RES_IQ];
      use_alloc[t][RES_INT] += need[RES_INT];
      use_alloc[t][RES_FP] += need[RES_FP];
      use_alloc[t][RES_ROB] += need[RES_ROB];
      use_alloc[t][HELD_INT] += need[RES_INT];
      use_alloc[t][HELD_FP] += need[RES_FP];
      use_alloc[t][HELD_ROW] += need[RES_ROB];
      last_disp = t;
      take_cyc = d;
      take_tid = t;
      take_need = need;
      if (gp_killed[d % 8]) kill_group(d % 8, d);
    endfunction

    // The tags of a killed group are known only while the free lists are still in their first pass
    function void kill_group(int g, int t_flush);
      for (int i = 0; i < gp_n[g]; i++) begin
        int k;
        k = gp_ids[g][i] % POOL;
        u_killed[k] = 1;
        if (u_cls[k] != 0) begin
          if (u_new[k] > 0) take_tag(u_cls[k], u_new[k], gp_ids[g][i], "killed group");
          else unknown_held[u_cls[k]]++;
        end
      end
      add_release(gp_tid[g], RES_IQ, gp_n[g], t_flush + 4, 1, 0);
      stat_kills++;
    endfunction

    function void take_tag(int c, int tag, int id, string where);
      if (tag < 0 || tag >= pregs) begin
        fail($sformatf("%s: tag %0d out of range", where, tag));
        return;
      end
      if (tag_state[c][tag] == TAG_LIVE) begin
        int owner;
        owner = tag_owner[c][tag];
        if (!try_reclaim(owner, cycle - 7)) begin
          fail($sformatf("%s: %s tag %0d handed out again while micro-op %0d of thread %0d still holds it",
                         where, (c == 1) ? "integer" : "FP", tag, owner, u_tid[owner % POOL]));
        end
      end else if (tag_state[c][tag] == TAG_ARCH) begin
        fail($sformatf("%s: %s tag %0d handed out while it is a committed mapping", where, (c == 1) ? "integer" : "FP", tag));
      end
      tag_state[c][tag] = TAG_LIVE;
      tag_owner[c][tag] = id;
    endfunction

    // A resource of a squashed slot showed up again: that slot and every older one must have drained by then
    function bit try_reclaim(int id, int limit);
      int k;
      int t;
      k = id % POOL;
      t = u_tid[k];
      if (u_gone[k]) return 1;
      if (!u_squashed[k] || u_drain_ok[k] < 0 || u_drain_ok[k] > limit) return 0;
      for (int e = rh[t]; e < rt[t]; e++) begin
        int o;
        o = rb[t][e % RING] % POOL;
        if (!u_squashed[o] || u_drain_ok[o] < 0 || u_drain_ok[o] > limit) return 0;
        if (o == k) break;
      end
      while (rh[t] < rt[t]) begin
        int o;
        o = rb[t][rh[t] % RING] % POOL;
        rh[t]++;
        drain(o, cycle - 3, 0);
        if (o == k) break;
      end
      return 1;
    endfunction

    // Rename/map

    function void check_ren(logic [3:0] valid, int tid, logic [255:0] uop, logic [4*9-1:0] tags, logic [31:0] robs,
                            output logic [4*9-1:0] old_tags, output logic [3:0] keep, output bit discard);
      int r;
      int d;
      int g;
      int n;
      r = cycle;
      d = r - 3;
      g = d % 8;
      old_tags = '0;
      keep = '0;
      discard = 0;
      if (!(gp_valid[g] && gp_d[g] == d && !gp_killed[g])) begin
        if (valid != 0) fail($sformatf("ren_valid %b with no group expected (D0 cycle %0d had none or it was killed)", valid, d));
        return;
      end
      gp_valid[g] = 0;
      n = gp_n[g];
      if (valid != 4'((1 << n) - 1)) begin
        fail($sformatf("ren_valid %b, expected %0d lanes of thread %0d dispatched in D0 cycle %0d", valid, n, gp_tid[g], d));
        return;
      end
      if (tid != gp_tid[g]) fail($sformatf("ren_tid %0d, expected thread %0d", tid, gp_tid[g]));
      discard = flushed_at(gp_tid[g], r - 1);
      stat_groups++;
      for (int i = 0; i < n; i++) begin
        int id;
        int k;
        int row;
        int slot;
        int tag;
        id = gp_ids[g][i];
        k = id % POOL;
        u_ren[k] = r;
        if (uop[64*i +: 64] !== u_bits[k]) begin
          fail($sformatf("ren_uop lane %0d is %h, expected %h (thread %0d micro-op %0d)", i, uop[64*i +: 64], u_bits[k], u_tid[k], id));
        end
        row = robs[8*i+2 +: 6];
        slot = robs[8*i +: 2];
        if (slot != u_slot[k]) fail($sformatf("ren_rob lane %0d slot %0d, expected slot %0d", i, slot, u_slot[k]));
        learn_row(u_rowrec[k], row, i);
        tag = tags[9*i +: 9];
        if (u_cls[k] == 0) begin
          if (tag != 0) fail($sformatf("ren_tag lane %0d is %0d for a micro-op without destination", i, tag));
        end else begin
          if (u_new[k] > 0 && tag != u_new[k]) begin
            fail($sformatf("ren_tag lane %0d is %0d, expected %0d (free list in its first pass)", i, tag, u_new[k]));
          end else if (u_new[k] < 0) begin
            u_new[k] = tag;
            take_tag(u_cls[k], tag, id, $sformatf("ren_tag lane %0d", i));
          end else begin
            take_tag(u_cls[k], tag, id, $sformatf("ren_tag lane %0d", i));
          end
        end
        if (discard) begin
          u_discard[k] = 1;
          old_tags[9*i +: 9] = 9'h1FF;
        end else if (u_cls[k] != 0) begin
          u_old[k] = spec_map[u_tid[k]][u_cls[k]][u_arch[k]];
          spec_map[u_tid[k]][u_cls[k]][u_arch[k]] = u_new[k];
          old_tags[9*i +: 9] = u_old[k];
          keep[i] = 1;
        end
      end
      if (discard) begin
        add_release(gp_tid[g], RES_IQ, n, r + 3, 1, 0);
        stat_discards++;
      end
    endfunction

    function void learn_row(int rec, int row, int lane);
      int q;
      if (rr_phys[rec] >= 0) begin
        if (row != rr_phys[rec]) fail($sformatf("ren_rob lane %0d row %0d, expected row %0d", lane, row, rr_phys[rec]));
        return;
      end
      q = phys_rec[row];
      if (q >= 0 && q != rec && !rr_rel[q]) begin
        if (!reclaim_row(q)) begin
          fail($sformatf("ren_rob lane %0d takes row %0d, still held by thread %0d (%0d of %0d slots finished)",
                         lane, row, rr_tid[q], rr_fin[q], rr_alloc[q]));
        end
      end
      rr_phys[rec] = row;
      phys_rec[row] = rec;
      if (rows_in_order && rr_ord[rec] < ROB_ROWS && row != rr_ord[rec]) begin
        fail($sformatf("ren_rob lane %0d takes row %0d, the lowest free row is %0d", lane, row, rr_ord[rec]));
      end
    endfunction

    function bit reclaim_row(int q);
      int t;
      t = rr_tid[q];
      if (rr_alloc[q] < 4 || rr_keep[q]) return 0;
      for (int e = rh[t]; e < rt[t]; e++) begin
        int o;
        o = rb[t][e % RING] % POOL;
        if (u_rowrec[o] == q) begin
          if (!try_reclaim(rb[t][e % RING], cycle - 6)) return 0;
        end
      end
      return rr_rel[q] || rr_fin[q] == 4;
    endfunction

    // Slot bookkeeping when a slot leaves the ROB

    // A slot that left the ROB on ret_ in cycle c (exact), or in some cycle up to c (not exact).
    // The counts move within a cycle of the interface's table, either way.
    function void finish_row(int rec, int c, bit exact, int slack);
      rr_fin[rec]++;
      release_row_if_done(rec, c, exact, slack);
    endfunction

    function void release_row_if_done(int rec, int c, bit exact, int slack);
      if (rr_rel[rec] || rr_fin[rec] < 4 || rr_keep[rec]) return;
      rr_rel[rec] = 1;
      rows_held[rr_tid[rec]]--;
      add_release(rr_tid[rec], HELD_ROW, 1, c, exact, slack);
      add_release(rr_tid[rec], RES_ROB, 1, c + 3, exact, slack);
      rows_in_order = 0;
    endfunction

    function void free_counts(int t, int cl, int c, bit exact);
      if (cl == 0) return;
      add_release(t, held_of(cl), 1, c + 1, exact, 0);
      add_release(t, cl, 1, c + 3, exact, 0);
    endfunction

    function void drain(int k, int c, bit exact);
      int t;
      t = u_tid[k];
      if (u_gone[k]) return;
      u_gone[k] = 1;
      cache_valid = 0;
      gone_cum[t]++;
      stat_drains++;
      if (u_drain_ok[k] >= 0) begin
        drainable[t]--;
        if (u_cls[k] == 1) drainable_int[t]--;
        if (u_cls[k] == 2) drainable_fp[t]--;
      end
      if (u_cls[k] != 0) begin
        if (u_new[k] > 0 && tag_state[u_cls[k]][u_new[k]] == TAG_LIVE && tag_owner[u_cls[k]][u_new[k]] == k) begin
          tag_state[u_cls[k]][u_new[k]] = TAG_FREE;
        end else if (u_new[k] < 0) begin
          unknown_held[u_cls[k]]--;
        end
        free_counts(t, u_cls[k], c, exact);
      end
      finish_row(u_rowrec[k], c, exact, 0);
    endfunction

    function bit gate_open_after(int t, int x);
      if (gate_cyc[hi(x)] != x) return 1;
      return gate_open_h[hi(x)][t];
    endfunction

    // Retire port

    function void check_ret(logic [3:0] valid, int t, logic [63:0] pc, logic [27:0] arch, logic [4*9-1:0] tags,
                            logic [4*9-1:0] old_tags, logic [15:0] exc);
      int c;
      int size;
      int j;
      int k0;
      int last;
      int h;
      bit stop;
      c = cycle;
      if (valid == 0) return;
      last_ret[t] = c;
      if (hold[t] != HOLD_NONE) begin
        fail($sformatf("ret_valid %b for thread %0d while it is held after a %s", valid, t,
                       (hold[t] == HOLD_FAULT) ? "fault" : "misprediction"));
        return;
      end
      if (flushed_at(t, c - 3)) fail($sformatf("retire picked thread %0d in the cycle after its flush", t));
      size = rt[t] - rh[t];
      j = 0;
      while (j < size && u_squashed[rb[t][(rh[t] + j) % RING] % POOL]) j++;
      k0 = 0;
      while (!valid[k0]) k0++;
      last = 3;
      while (!valid[last]) last--;
      h = j - k0;
      if (j == size) begin
        fail($sformatf("ret_valid %b for thread %0d, which has no live slot", valid, t));
        return;
      end
      if (h < 0) begin
        fail($sformatf("ret_valid %b for thread %0d: lane %0d is its oldest live slot, only %0d squashed slots lie ahead",
                       valid, t, k0, j));
        h = 0;
      end
      // Slots ahead of the group drained in earlier picks that showed nothing on ret_, those ahead of its first lane in this one
      for (int e = 0; e < h + k0; e++) begin
        check_drain(rb[t][(rh[t] + e) % RING] % POOL, c, e < h);
      end
      stop = 0;
      for (int lane = k0; lane <= last; lane++) begin
        int idx;
        int k;
        idx = h + lane;
        if (idx >= size) begin
          fail($sformatf("ret_valid lane %0d for thread %0d beyond its allocated slots", lane, t));
          break;
        end
        k = rb[t][(rh[t] + idx) % RING] % POOL;
        if (valid[lane]) begin
          if (stop) fail($sformatf("ret_valid lane %0d follows a slot with a nonzero code", lane));
          if (u_squashed[k]) begin
            fail($sformatf("ret_valid lane %0d commits squashed micro-op %0d of thread %0d (ROB %0d.%0d)", lane, k, t,
                           rr_phys[u_rowrec[k]], u_slot[k]));
          end
          check_ret_lane(k, lane, c, pc, arch, tags, old_tags, exc);
          if (exc[4*lane +: 4] != 0) stop = 1;
        end else begin
          if (!u_squashed[k]) begin
            fail($sformatf("ret_valid lane %0d low inside the group, but micro-op %0d of thread %0d is not squashed", lane, k, t));
          end else begin
            check_drain(k, c, 0);
          end
        end
      end
      // Slots up to the last valid lane have left the ROB
      for (int e = 0; e <= h + last && rh[t] < rt[t]; e++) begin
        int k;
        k = rb[t][rh[t] % RING] % POOL;
        rh[t]++;
        if (e < h) drain(k, c - 1, 0);
        else if (u_squashed[k] || u_gone[k]) drain(k, c, 1);
        else retire_slot(k, c);
      end
      // The group must hold every ready slot after it, up to four
      if (!stop && last < 3 && hold[t] == HOLD_NONE && rh[t] < rt[t]) begin
        int k;
        k = rb[t][rh[t] % RING] % POOL;
        if (!u_squashed[k] && u_cmp[k] >= 0 && u_cmp[k] <= c - 7 && u_ren[k] >= 0 && u_ren[k] <= c - 7) begin
          fail($sformatf("retire group of thread %0d stops at lane %0d, the next slot (micro-op %0d) has been done since cycle %0d",
                         t, last, k, u_cmp[k]));
        end
      end
    endfunction

    function void check_drain(int k, int c, bit earlier);
      int t;
      t = u_tid[k];
      if (!u_squashed[k]) begin
        fail($sformatf("micro-op %0d of thread %0d drained without being squashed", k, t));
        return;
      end
      if (u_sqflush[k] > c - 4) fail($sformatf("micro-op %0d of thread %0d drained before its flush could reach retire", k, t));
      if (u_drain_ok[k] < 0 || u_drain_ok[k] > c - 3 || !(earlier || gate_open_after(t, c - 3) || gate_open_after(t, c - 4))) begin
        fail($sformatf("squashed micro-op %0d of thread %0d reclaimed before evt_flush_drained[%0d] was seen after its flush",
                       k, t, t));
      end
    endfunction

    function void check_ret_lane(int k, int lane, int c, logic [63:0] pc, logic [27:0] arch, logic [4*9-1:0] tags,
                                 logic [4*9-1:0] old_tags, logic [15:0] exc);
      int t;
      int got_class;
      t = u_tid[k];
      if (u_cmp[k] < 0 || u_cmp[k] > c - 4) begin
        fail($sformatf("ret lane %0d retires micro-op %0d of thread %0d, completed at %0d (needs a completion by cycle %0d)",
                       lane, k, t, u_cmp[k], c - 4));
      end
      if (u_ren[k] < 0 || u_ren[k] > c - 5) fail($sformatf("ret lane %0d retires micro-op %0d before its ROB write", lane, k));
      if (pc[16*lane +: 16] != u_bits[k][15:0]) begin
        fail($sformatf("ret_pc_offset lane %0d is %h, expected %h", lane, pc[16*lane +: 16], u_bits[k][15:0]));
      end
      got_class = arch[7*lane+5 +: 2];
      if (arch[7*lane +: 5] != u_arch[k] || got_class != u_cls[k]) begin
        fail($sformatf("ret_arch lane %0d is %h, expected class %0d register %0d", lane, arch[7*lane +: 7], u_cls[k], u_arch[k]));
      end
      if (exc[4*lane +: 4] != u_exc[k]) fail($sformatf("ret_exc lane %0d is %0d, expected %0d", lane, exc[4*lane +: 4], u_exc[k]));
      if (tags[9*lane +: 9] != u_new[k]) fail($sformatf("ret_tag lane %0d is %0d, expected %0d", lane, tags[9*lane +: 9], u_new[k]));
      if (u_cls[k] != 0 && old_tags[9*lane +: 9] != u_old[k]) begin
        fail($sformatf("ret_old_tag lane %0d is %0d, expected %0d", lane, old_tags[9*lane +: 9], u_old[k]));
      end
    endfunction

    function void retire_slot(int k, int c);
      int t;
      int cl;
      t = u_tid[k];
      cl = u_cls[k];
      u_gone[k] = 1;
      gone_cum[t]++;
      stat_ret++;
      stat_trip_sum += c - u_d0[k];
      stat_trip_n++;
      if (u_exc[k] < 2) begin
        if (cl != 0) begin
          if (tag_state[cl][u_old[k]] != TAG_ARCH) begin
            fail($sformatf("committed micro-op %0d frees old tag %0d, which is not a committed mapping", k, u_old[k]));
          end
          tag_state[cl][u_old[k]] = TAG_FREE;
          tag_state[cl][u_new[k]] = TAG_ARCH;
          com_map[t][cl][u_arch[k]] = u_new[k];
        end
      end else begin
        if (cl != 0) tag_state[cl][u_new[k]] = TAG_FREE;
        hold[t] = HOLD_FAULT;
        hold_id[t] = k;
        stat_faults++;
        stat_holds++;
      end
      free_counts(t, cl, c, 1);
      if (u_exc[k] == 1) stat_mispredicts++;
      if (u_exc[k] == 1 && u_mark[k]) begin
        hold[t] = HOLD_MISPREDICT;
        hold_id[t] = k;
        rr_keep[u_rowrec[k]] = 1;
        stat_holds++;
      end
      // A row that ends on a nonzero code is released a cycle later, after the hold kind is known
      finish_row(u_rowrec[k], (u_slot[k] == 3 && u_exc[k] != 0) ? c + 1 : c, 1, 0);
    endfunction

    // Completion ports: code is the OR of same-cycle completions of one slot
    function void note_completion(int id, int code, int x);
      int k;
      k = id % POOL;
      if (u_gone[k] || u_squashed[k]) return;
      if (u_cmp[k] >= 0 && u_cmp[k] < x) return;
      if (u_cmp[k] == x) begin
        u_exc[k] |= code;
      end else begin
        u_cmp[k] = x;
        u_exc[k] = code;
      end
      u_mark[k] = (u_exc[k] == 1);
    endfunction

    function void note_iq_return(int t, int amount, int x);
      add_release(t, RES_IQ, amount, x + 4, 1, 0);
    endfunction

    // Flush port

    function void note_flush(int t, int rob, bit all, int x);
      fl_valid[hi(x)] = 1;
      fl_cyc[hi(x)] = x;
      fl_tid[hi(x)] = t;
      fl_rob[hi(x)] = rob;
      fl_all[hi(x)] = all;
      last_flush[t] = x;
      rows_in_order = 0;
      stat_flushes++;
      // Groups decided in D0 in this cycle and the one before never reach ren_
      if (gp_valid[(x - 1) % 8] && gp_d[(x - 1) % 8] == x - 1 && gp_tid[(x - 1) % 8] == t && !gp_killed[(x - 1) % 8]) begin
        gp_killed[(x - 1) % 8] = 1;
        kill_group((x - 1) % 8, x);
      end
    endfunction

    function void note_drained(logic [3:0] drained, int x);
      for (int t = 0; t < 4; t++) begin
        if (drained[t] && x > last_flush[t] && last_open[t] <= last_flush[t]) begin
          last_open[t] = x;
          for (int e = rh[t]; e < rt[t]; e++) begin
            int k;
            k = rb[t][e % RING] % POOL;
            if (u_squashed[k] && u_drain_ok[k] < 0) set_drainable(k, x);
          end
        end
        gate_open_h[hi(x)][t] = last_open[t] > last_flush[t];
      end
      gate_cyc[hi(x)] = x;
    endfunction

    function void set_drainable(int k, int x);
      int t;
      t = u_tid[k];
      u_drain_ok[k] = x;
      cache_valid = 0;
      drainable[t]++;
      if (u_cls[k] == 1) drainable_int[t]++;
      if (u_cls[k] == 2) drainable_fp[t]++;
    endfunction

    function int rob_tag(int k);
      if (u_rowrec[k] < 0 || rr_phys[u_rowrec[k]] < 0) return -1;
      return rr_phys[u_rowrec[k]] * 4 + u_slot[k];
    endfunction

    // Queue part emptied: everything that arrived up to the flush cycle
    function void flush_queue(int x);
      int t_flush;
      int amount;
      int t;
      t_flush = x - 1;
      if (!(fl_valid[hi(t_flush)] && fl_cyc[hi(t_flush)] == t_flush)) return;
      t = fl_tid[hi(t_flush)];
      amount = qt[t] - qh[t];
      qh[t] = qt[t];
      if (exp_cred_cyc[hi(x + 1)] != x + 1) begin
        exp_cred_cyc[hi(x + 1)] = x + 1;
        for (int u = 0; u < 4; u++) exp_cred[hi(x + 1)][u] = 0;
      end
      exp_cred[hi(x + 1)][t] = exp_cred[hi(x + 1)][t] + amount;
    endfunction

    // The ROB part of a flush, judged once every slot picked up to the flush cycle has shown on ret_
    function void apply_flush(int x);
      int t_flush;
      int t;
      int rob;
      bit all;
      int from;
      bit found;
      t_flush = x - 2;
      if (!(fl_valid[hi(t_flush)] && fl_cyc[hi(t_flush)] == t_flush)) return;
      t = fl_tid[hi(t_flush)];
      rob = fl_rob[hi(t_flush)];
      all = fl_all[hi(t_flush)];
      from = rh[t];
      found = 0;
      if (hold[t] == HOLD_MISPREDICT && (all || rob == rob_tag(hold_id[t]))) begin
        rr_keep[u_rowrec[hold_id[t]]] = 0;
        release_row_if_done(u_rowrec[hold_id[t]], x - 1, 0, 4);
        hold[t] = HOLD_NONE;
        hold_id[t] = -1;
      end else if (all) begin
        if (hold[t] != HOLD_NONE) begin
          if (hold[t] == HOLD_MISPREDICT) begin
            rr_keep[u_rowrec[hold_id[t]]] = 0;
            release_row_if_done(u_rowrec[hold_id[t]], x - 1, 0, 4);
          end
          hold[t] = HOLD_NONE;
          hold_id[t] = -1;
        end
      end else begin
        for (int e = rh[t]; e < rt[t]; e++) begin
          int k;
          k = rb[t][e % RING] % POOL;
          if (rob_tag(k) == rob) begin
            found = 1;
            from = e + 1;
            u_mark[k] = 0;
            break;
          end
        end
      end
      if (verbose) begin
        string ring;
        ring = "";
        for (int e = rh[t]; e < rt[t] && e < rh[t] + 24; e++) begin
          int k;
          k = rb[t][e % RING] % POOL;
          ring = {ring, $sformatf(" %0d:%02h%s", k, rob_tag(k) & 8'hFF, u_squashed[k] ? "s" : "")};
        end
        $display("model %0d: flush of cycle %0d thread %0d rob %02h all %0d hold %0d found %0d, squash from %0d; ring%s", cycle,
                 t_flush, t, rob, all, hold[t], found, from - rh[t], ring);
      end
      for (int e = from; e < rt[t]; e++) begin
        int k;
        k = rb[t][e % RING] % POOL;
        if (!u_squashed[k]) begin
          u_squashed[k] = 1;
          u_sqflush[k] = t_flush;
          u_mark[k] = 0;
          if (last_open[t] > t_flush) set_drainable(k, last_open[t]);
        end
      end
      // Rename/map recovery: the committed map plus the surviving slots
      for (int c = 1; c < 3; c++) begin
        for (int a = 0; a < 32; a++) spec_map[t][c][a] = com_map[t][c][a];
      end
      for (int e = rh[t]; e < rt[t]; e++) begin
        int k;
        k = rb[t][e % RING] % POOL;
        if (!u_squashed[k] && u_cls[k] != 0 && u_ren[k] >= 0) spec_map[t][u_cls[k]][u_arch[k]] = u_new[k];
      end
    endfunction

    // Selector

    function void note_reports(logic [1:0] valid, logic [3:0] tid, logic [5:0] count, int x);
      rep_cyc[hi(x)] = x;
      for (int t = 0; t < 4; t++) rep_cnt[hi(x)][t] = 0;
      for (int p = 0; p < 2; p++) begin
        int u;
        u = tid[2*p +: 2];
        if (valid[p]) rep_cnt[hi(x)][u] = rep_cnt[hi(x)][u] + count[3*p +: 3];
      end
    endfunction

    function void note_events(logic [3:0] l1d, logic [3:0] l2, logic [15:0] lcb, int x);
      ev_cyc[hi(x)] = x;
      ev_l1d[hi(x)] = l1d;
      ev_l2[hi(x)] = l2;
      ev_lcb[hi(x)] = lcb;
    endfunction

    function int clamp_front(int v);
      return (v < 0) ? 0 : (v > 255) ? 255 : v;
    endfunction

    // Fold of cycle x, seen by the picks of cycle x + 1
    function void fold(int x);
      int add;
      int sub;
      int lo;
      int h;
      logic [3:0] elig;
      logic [3:0] dem;
      for (int t = 0; t < 4; t++) begin
        add = (rep_cyc[hi(x - 1)] == x - 1 && x - 1 >= first_cycle) ? rep_cnt[hi(x - 1)][t] : 0;
        sub = (d0_cyc[hi(x - 1)] == x - 1 && d0_tid[hi(x - 1)] == t) ? d0_n[hi(x - 1)] : 0;
        if (flushed_at(t, x - 1)) begin
          front_lo[t] = 0;
          front_hi[t] = 0;
        end else begin
          lo = clamp_front(front_lo[t] + add - sub);
          h = clamp_front(front_hi[t] + add - sub);
          if (clamp_front(clamp_front(front_lo[t] - sub) + add) < lo) lo = clamp_front(clamp_front(front_lo[t] - sub) + add);
          if (clamp_front(clamp_front(front_lo[t] + add) - sub) < lo) lo = clamp_front(clamp_front(front_lo[t] + add) - sub);
          if (clamp_front(clamp_front(front_hi[t] - sub) + add) > h) h = clamp_front(clamp_front(front_hi[t] - sub) + add);
          if (clamp_front(clamp_front(front_hi[t] + add) - sub) > h) h = clamp_front(clamp_front(front_hi[t] + add) - sub);
          front_lo[t] = lo;
          front_hi[t] = h;
        end
      end
      for (int t = 0; t < 4; t++) begin
        logic l2;
        logic l1;
        int lcb;
        if (ev_cyc[hi(x - 1)] == x - 1 && x - 1 >= first_cycle) begin
          l2 = ev_l2[hi(x - 1)][t];
          l1 = ev_l1d[hi(x - 1)][t];
          lcb = ev_lcb[hi(x - 1)][4*t +: 4];
        end else begin
          l2 = 0;
          l1 = 0;
          lcb = 0;
        end
        elig[t] = cfg_enable(t, 0) && !l2 && lcb <= cfg_lcb(t, 0);
        dem[t] = l1;
      end
      sn_cyc[hi(x + 1)] = x + 1;
      sn_elig[hi(x + 1)] = elig;
      sn_dem[hi(x + 1)] = dem;
      sn_unsure[hi(x + 1)] = thread_cfg_unsure();
      if (event_slack && ev_cyc[hi(x)] == x && ev_cyc[hi(x - 1)] == x - 1
          && {ev_l1d[hi(x)], ev_l2[hi(x)], ev_lcb[hi(x)]} != {ev_l1d[hi(x - 1)], ev_l2[hi(x - 1)], ev_lcb[hi(x - 1)]}) begin
        sn_unsure[hi(x + 1)] = 1;
      end
      for (int t = 0; t < 4; t++) begin
        sn_flo[hi(x + 1)][t] = front_lo[t];
        sn_fhi[hi(x + 1)][t] = front_hi[t];
        sn_disp[hi(x + 1)][t] = (d0_cyc[hi(x - 1)] == x - 1) ? disp_hist[hi(x - 1)][t] : disp_cum[t];
      end
    endfunction

    function void note_picks(logic [1:0] valid, logic [3:0] tid, int x);
      pk_cyc[hi(x)] = x;
      pk_valid[hi(x)] = valid;
      pk_tid[hi(x)] = tid;
    endfunction

    // 0 no, 1 yes, 2 maybe: does thread a rank ahead of thread b under hypothesis h
    function int ahead(int a, int b, int y, int hyp, int ilo [4], int ihi [4]);
      int ra;
      int rb_rank;
      int ptr;
      int step;
      int dir;
      if (sn_dem[hi(y)][a] != sn_dem[hi(y)][b]) return sn_dem[hi(y)][a] ? 0 : 1;
      if (sn_fhi[hi(y)][a] < sn_flo[hi(y)][b]) return 1;
      if (sn_fhi[hi(y)][b] < sn_flo[hi(y)][a]) return 0;
      if (!(sn_flo[hi(y)][a] == sn_fhi[hi(y)][a] && sn_flo[hi(y)][b] == sn_fhi[hi(y)][b])) return 2;
      if (ihi[a] < ilo[b]) return 1;
      if (ihi[b] < ilo[a]) return 0;
      if (!(ilo[a] == ihi[a] && ilo[b] == ihi[b])) return 2;
      step = (hyp & 4) ? -1 : 1;
      dir = (hyp & 8) ? -1 : 1;
      ptr = (hyp & 3) + step * (y - first_cycle);
      ra = (((a - ptr) * dir) % 4 + 4) % 4;
      rb_rank = (((b - ptr) * dir) % 4 + 4) % 4;
      return (ra < rb_rank) ? 1 : 0;
    endfunction

    // The picks of cycle y, judged two cycles later once the retires that may have reached the counters are known
    function void check_picks(int y);
      logic [1:0] v;
      logic [3:0] tid;
      logic [3:0] elig;
      int ne;
      logic [1:0] expect_valid;
      int p0;
      int p1;
      int ilo [4];
      int ihi [4];
      int alive;
      if (pk_cyc[hi(y)] != y || sn_cyc[hi(y)] != y || y < first_cycle + 1) return;
      if (sn_unsure[hi(y)]) return;
      v = pk_valid[hi(y)];
      tid = pk_tid[hi(y)];
      elig = sn_elig[hi(y)];
      ne = elig[0] + elig[1] + elig[2] + elig[3];
      expect_valid = (ne >= 2) ? 2'b11 : (ne == 1) ? 2'b01 : 2'b00;
      fetch_checked++;
      if (v != expect_valid) begin
        fail($sformatf("fetch_valid %b in cycle %0d, expected %b with eligible threads %b", v, y, expect_valid, elig));
        return;
      end
      p0 = tid[1:0];
      p1 = tid[3:2];
      if (v[0] && !elig[p0]) fail($sformatf("fetch_tid[1:0] picks thread %0d, which is not eligible (%b)", p0, elig));
      if (v[1] && (!elig[p1] || p1 == p0)) fail($sformatf("fetch_tid[3:2] picks thread %0d with pick 0 = %0d, eligible %b", p1, p0, elig));
      for (int t = 0; t < 4; t++) begin
        int dsp;
        dsp = sn_disp[hi(y)][t];
        ihi[t] = dsp - ((hist_cyc[hi(y - 1)] == y - 1) ? gone_hist[hi(y - 1)][t] : 0);
        ilo[t] = dsp - gone_cum[t] - drainable[t];
        if (ilo[t] < 0) ilo[t] = 0;
        if (ihi[t] < ilo[t]) ihi[t] = ilo[t];
      end
      alive = 0;
      for (int h = 0; h < 16; h++) begin
        bit ok;
        if (!hyp_alive[h]) continue;
        ok = 1;
        for (int c = 0; c < 4; c++) begin
          if (!elig[c]) continue;
          if (v[0] && c != p0 && ahead(c, p0, y, h, ilo, ihi) == 1) ok = 0;
          if (v[1] && c != p0 && c != p1 && ahead(c, p1, y, h, ilo, ihi) == 1) ok = 0;
        end
        if (v[1] && ahead(p1, p0, y, h, ilo, ihi) == 1) ok = 0;
        hyp_alive[h] = ok;
        alive += ok;
      end
      if (alive == 0) begin
        string s;
        s = "";
        for (int t = 0; t < 4; t++) begin
          s = {s, $sformatf(" t%0d:%s%sfront %0d..%0d inflight %0d..%0d", t, elig[t] ? "" : "ineligible ",
                            sn_dem[hi(y)][t] ? "demoted " : "", sn_flo[hi(y)][t], sn_fhi[hi(y)][t], ilo[t], ihi[t])};
        end
        fail($sformatf("fetch picks %0d,%0d (valid %b) in cycle %0d break the selection order:%s", p0, p1, v, y, s));
        for (int h = 0; h < 16; h++) hyp_alive[h] = (h == 3);
      end
    endfunction

    // Flush request in cycle x: the miss sampled in x - 2 and the counters registered in x - 1. Those hold
    // the decisions up to x - 2 and the releases that the decision of x + 1 sees.
    function bit exhausted(int t, int x, bit worst, int variant);
      for (int r = 0; r < 4; r++) begin
        int use_of [4];
        int lo;
        int h;
        int sum_res;
        int pool_free;
        for (int u = 0; u < 4; u++) begin
          use_range(u, r, x + 1, lo, h);
          use_of[u] = worst ? h : lo;
          if (take_cyc == x - 1 && take_tid == u) use_of[u] -= take_need[r];
        end
        if (use_of[t] >= cfg_cap(r, t, variant)) return 1;
        sum_res = 0;
        for (int u = 0; u < 4; u++) sum_res += cfg_res(r, u, variant);
        pool_free = (total_of(r) - sum_res > 0) ? total_of(r) - sum_res : 0;
        for (int u = 0; u < 4; u++) begin
          if (use_of[u] > cfg_res(r, u, variant)) pool_free -= use_of[u] - cfg_res(r, u, variant);
        end
        if (use_of[t] > cfg_res(r, t, variant) && pool_free <= 0) return 1;
      end
      return 0;
    endfunction

    function void check_flush_req(logic [3:0] req);
      int x;
      x = cycle;
      for (int t = 0; t < 4; t++) begin
        bit l2;
        bit possible;
        bit certain;
        l2 = (ev_cyc[hi(x - 2)] == x - 2 && x - 2 >= first_cycle) ? ev_l2[hi(x - 2)][t] : 0;
        possible = exhausted(t, x, 1, 0) || exhausted(t, x, 1, 1);
        certain = exhausted(t, x, 0, 0) && exhausted(t, x, 0, 1);
        if (req[t]) begin
          stat_flush_req++;
          frq_count[t]++;
          if (!l2) fail($sformatf("evt_flush_req[%0d] without evt_l2_miss two cycles before", t));
          else if (!frq_armed[t]) fail($sformatf("evt_flush_req[%0d] a second time in one miss episode", t));
          else if (!possible) fail($sformatf("evt_flush_req[%0d] while the share of thread %0d is not exhausted (%s)", t, t, share_text(t, x + 1)));
          frq_armed[t] = 0;
        end else if (l2 && frq_armed[t] && certain) begin
          fail($sformatf("no evt_flush_req[%0d] although thread %0d misses L2 with its share exhausted (%s)", t, t, share_text(t, x + 1)));
          frq_armed[t] = 0;
        end
        if (!l2) frq_armed[t] = 1;
      end
    endfunction

    // After the outputs of cycle x are judged and before its inputs are applied
    function void mid_cycle();
      if (in_reset) return;
      flush_queue(cycle);
      apply_flush(cycle);
    endfunction

    // End of cycle: the fold, delayed pick checks, retire liveness
    function void end_cycle();
      int x;
      x = cycle;
      if (in_reset) return;
      fold(x);
      check_picks(x - 2);
      hist_cyc[hi(x)] = x;
      for (int t = 0; t < 4; t++) gone_hist[hi(x)][t] = gone_cum[t];
      check_retire_progress(x);
    endfunction

    // A thread with a ready oldest slot gets a retire pick every few cycles; squashed slots
    // ahead of it may take picks that show nothing on ret_
    function void check_retire_progress(int x);
      for (int t = 0; t < 4; t++) begin
        int e;
        int k;
        int ahead;
        int limit;
        bit blocked;
        if (hold[t] != HOLD_NONE || last_flush[t] >= x - 24) continue;
        e = rh[t];
        blocked = 0;
        ahead = 0;
        while (e < rt[t]) begin
          k = rb[t][e % RING] % POOL;
          if (!u_squashed[k]) break;
          if (u_drain_ok[k] < 0 || u_drain_ok[k] > x - 24) begin
            blocked = 1;
            break;
          end
          ahead++;
          e++;
        end
        if (blocked || e >= rt[t] || u_stall[k]) continue;
        limit = 24 + ahead;
        if (last_flush[t] >= x - limit || (ahead > 0 && !(last_open[t] > last_flush[t] && last_open[t] <= x - limit))) continue;
        if (u_cmp[k] >= 0 && u_cmp[k] <= x - limit && u_ren[k] >= 0 && u_ren[k] <= x - limit && last_ret[t] <= x - limit) begin
          fail($sformatf("thread %0d has retired nothing since cycle %0d, its oldest live micro-op %0d is done since cycle %0d (%0d squashed slots ahead)",
                         t, last_ret[t], k, u_cmp[k], ahead));
          u_stall[k] = 1;
        end
      end
    endfunction

    // Queries for the neighbours

    function int live_count(int t);
      return rt[t] - rh[t];
    endfunction

    function int live_id(int t, int i);
      return rb[t][(rh[t] + i) % RING];
    endfunction

    function int queued(int t);
      return qt[t] - qh[t];
    endfunction

    function bit idle();
      for (int t = 0; t < 4; t++) begin
        if (qt[t] != qh[t]) return 0;
        if (hold[t] != HOLD_NONE) return 0;
        for (int e = rh[t]; e < rt[t]; e++) begin
          if (!u_squashed[rb[t][e % RING] % POOL]) return 0;
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (gp_valid[i] && gp_d[i] >= cycle - 8) return 0;
      end
      return 1;
    endfunction

    // Once the block is quiet, squashed slots have drained
    function void settle();
      for (int t = 0; t < 4; t++) begin
        while (rh[t] < rt[t]) begin
          int k;
          k = rb[t][rh[t] % RING] % POOL;
          if (!u_squashed[k]) break;
          rh[t]++;
          drain(k, cycle - 40, 0);
        end
      end
      while (de_head < de_tail) begin
        use_dec[de_t[de_head % RING]][de_r[de_head % RING]] += de_amt[de_head % RING];
        de_head++;
      end
    endfunction

  endclass

endpackage
