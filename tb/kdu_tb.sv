`timescale 1ns/1ps
// Khella-DU top-level testbench
module kdu_tb;

  import kdu_pkg::*;
  import kdu_ref_pkg::*;

  // Tag ports are built for this size; the block's own PREGS is read from its ID register
  localparam int PREGS = 192;
  localparam int TAG_W = $clog2(PREGS);

  // Clocks and resets

  real period_ns;
  real cfg_period_ns;
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cfg_period_ns = 10.0;
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    cfg_clk = 0;
    #(0.37 * cfg_period_ns);
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  // Block ports

  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic dec_valid;
  logic [1:0] dec_tid;
  logic [3:0] dec_lane_valid;
  logic [255:0] dec_uop;
  logic [27:0] dec_credit_count;
  logic [3:0] fetch_tid;
  logic [1:0] fetch_valid;
  logic [1:0] fetch_done_valid;
  logic [3:0] fetch_done_tid;
  logic [5:0] fetch_done_count;
  logic [3:0] ren_valid;
  logic [1:0] ren_tid;
  logic [255:0] ren_uop;
  logic [4*TAG_W-1:0] ren_tag;
  logic [31:0] ren_rob;
  logic [4*TAG_W-1:0] ren_old_tag;
  logic [15:0] iq_credit_count;
  logic [7:0] cmp_valid;
  logic [63:0] cmp_rob;
  logic [31:0] cmp_exc;
  logic [3:0] ret_valid;
  logic [1:0] ret_tid;
  logic [63:0] ret_pc_offset;
  logic [27:0] ret_arch;
  logic [4*TAG_W-1:0] ret_tag;
  logic [4*TAG_W-1:0] ret_old_tag;
  logic [15:0] ret_exc;
  logic [3:0] evt_l1d_miss;
  logic [3:0] evt_l2_miss;
  logic [15:0] evt_lcb_count;
  logic evt_flush_valid;
  logic [1:0] evt_flush_tid;
  logic [7:0] evt_flush_rob;
  logic evt_flush_all;
  logic [3:0] evt_flush_drained;
  logic [3:0] evt_flush_req;
  logic cfg_req;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  khella_du dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dec_valid(dec_valid),
    .dec_tid(dec_tid),
    .dec_lane_valid(dec_lane_valid),
    .dec_uop(dec_uop),
    .dec_credit_count(dec_credit_count),
    .fetch_tid(fetch_tid),
    .fetch_valid(fetch_valid),
    .fetch_done_valid(fetch_done_valid),
    .fetch_done_tid(fetch_done_tid),
    .fetch_done_count(fetch_done_count),
    .ren_valid(ren_valid),
    .ren_tid(ren_tid),
    .ren_uop(ren_uop),
    .ren_tag(ren_tag),
    .ren_rob(ren_rob),
    .ren_old_tag(ren_old_tag),
    .iq_credit_count(iq_credit_count),
    .cmp_valid(cmp_valid),
    .cmp_rob(cmp_rob),
    .cmp_exc(cmp_exc),
    .ret_valid(ret_valid),
    .ret_tid(ret_tid),
    .ret_pc_offset(ret_pc_offset),
    .ret_arch(ret_arch),
    .ret_tag(ret_tag),
    .ret_old_tag(ret_old_tag),
    .ret_exc(ret_exc),
    .evt_l1d_miss(evt_l1d_miss),
    .evt_l2_miss(evt_l2_miss),
    .evt_lcb_count(evt_lcb_count),
    .evt_flush_valid(evt_flush_valid),
    .evt_flush_tid(evt_flush_tid),
    .evt_flush_rob(evt_flush_rob),
    .evt_flush_all(evt_flush_all),
    .evt_flush_drained(evt_flush_drained),
    .evt_flush_req(evt_flush_req),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  kdu_ref_model model;

  // Run control

  string test_name;
  int seed;
  int max_errors;
  int cycle;
  bit finished;

  // Random numbers, identical in every simulator
  longint unsigned rng_state;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  // Second generator for later additions, which leaves the main stream of every run unchanged
  longint unsigned aux_state;

  function automatic int unsigned aux32();
    aux_state ^= aux_state << 13;
    aux_state ^= aux_state >> 7;
    aux_state ^= aux_state << 17;
    return aux_state[31:0] ^ aux_state[63:32];
  endfunction

  function automatic int urange(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic bit per_mille(int p);
    return int'(rand32() % 1000) < p;
  endfunction

  // Traffic settings, changed by the tests

  bit dec_on;
  logic [3:0] dec_mask;
  bit dec_full;
  int dec_rate;
  int mix_int;
  int mix_fp;
  int mix_none;
  int mix_three;
  int dec_lanes_max;
  int latency;
  int latency_jitter;
  bit cmp_hold;
  int iq_delay;
  bit iq_hold;
  int p_mispredict;
  int p_fault;
  int mp_delay_lo;
  int mp_delay_hi;
  int p_nuke;
  int p_nuke_all;
  int late_percent;
  int drain_extra;
  int ev_rate;
  int rep_mode;
  bit answer_flush_req;
  bit check_flush_req_on;
  int fault_delay_lo;
  int fault_delay_hi;
  int ovr_latency [int];
  int ovr_code [int];
  int last_bundle_id;
  int last_bundle_cycle;

  // Core reset sequencing: outputs are 0 from the edge after rst_n falls, and the block
  // leaves reset at the third edge after rst_n rises
  int rst_fall_cycle;
  int core_first;
  bit core_assert_req;
  bit core_release_req;
  int reset_edges;
  real rst_fall_ns;

  // The same reset in rising cfg_clk edges. The register port sees a fall at edge rst_fall_edge + 1.
  int cfg_edge;
  int rst_fall_edge;
  int rst_rise_edge;
  bit rst_fall_new;

  function automatic bit core_quiet_outputs(int x);
    return x > rst_fall_cycle && x < core_first;
  endfunction

  function automatic bit core_running(int x);
    return x >= core_first && !(x > rst_fall_cycle && rst_fall_cycle >= core_first);
  endfunction

  // Decode

  int credits [4];
  int dec_rr;
  int pc_next [4];
  int sched_bundle_cycle [$];
  int sched_bundle_tid [$];
  int sched_bundle_lanes [$];
  int sched_bundle_class [$];

  function automatic logic [63:0] make_uop(int t, int force_class);
    logic [63:0] u;
    int cls;
    int pick;
    u = {rand32(), rand32()};
    if (force_class >= 0) begin
      cls = force_class;
    end else begin
      pick = urange(0, mix_int + mix_fp + mix_none + mix_three - 1);
      cls = (pick < mix_int) ? 1 : (pick < mix_int + mix_fp) ? 2 : (pick < mix_int + mix_fp + mix_none) ? 0 : 3;
    end
    u[63:62] = 2'(cls);
    u[15:0] = 16'(pc_next[t]);
    pc_next[t]++;
    return u;
  endfunction

  function automatic void drive_decode(int x);
    int t;
    int lanes;
    int force_class;
    dec_valid = 0;
    dec_tid = 2'(rand32());
    dec_lane_valid = 4'(rand32()) & 4'(-(rand32() & 1));
    dec_uop = {8{rand32()}};
    t = -1;
    lanes = 0;
    force_class = -1;
    if (sched_bundle_cycle.size() > 0 && sched_bundle_cycle[0] <= x) begin
      if (credits[sched_bundle_tid[0]] >= sched_bundle_lanes[0]) begin
        t = sched_bundle_tid[0];
        lanes = sched_bundle_lanes[0];
        force_class = sched_bundle_class[0];
        void'(sched_bundle_cycle.pop_front());
        void'(sched_bundle_tid.pop_front());
        void'(sched_bundle_lanes.pop_front());
        void'(sched_bundle_class.pop_front());
      end
    end else if (dec_on && urange(0, 99) < dec_rate) begin
      for (int i = 1; i <= 4; i++) begin
        int u;
        u = (dec_rr + i) % 4;
        if (dec_mask[u] && credits[u] >= (dec_full ? 4 : 1)) begin
          t = u;
          break;
        end
      end
      if (t >= 0) begin
        dec_rr = t;
        lanes = dec_full ? 4 : urange(1, dec_lanes_max);
        if (lanes > credits[t]) lanes = credits[t];
      end
    end
    if (t < 0) return;
    dec_valid = 1;
    dec_tid = 2'(t);
    dec_lane_valid = 4'((1 << lanes) - 1);
    last_bundle_id = model.next_id;
    last_bundle_cycle = x;
    for (int k = 0; k < lanes; k++) begin
      dec_uop[64*k +: 64] = make_uop(t, force_class);
      void'(model.add_uop(t, dec_uop[64*k +: 64], x));
    end
    credits[t] -= lanes;
  endfunction

  // Rename/map answer, one cycle after ren_valid

  logic [4*9-1:0] old_next;
  logic [3:0] old_keep;

  function automatic void drive_old_tags();
    for (int k = 0; k < 4; k++) begin
      ren_old_tag[TAG_W*k +: TAG_W] = old_keep[k] ? TAG_W'(old_next[9*k +: 9]) : TAG_W'(rand32());
    end
  endfunction

  // Scheduler: issue-queue entries come back after a delay

  int iq_due [64][4];
  int iq_pend [4];

  function automatic void drive_iq(int x);
    iq_credit_count = '0;
    for (int t = 0; t < 4; t++) begin
      int out;
      iq_pend[t] += iq_due[x % 64][t];
      iq_due[x % 64][t] = 0;
      out = iq_hold ? 0 : (iq_pend[t] > 15 ? 15 : iq_pend[t]);
      if (out > 0 && rand32() % 8 == 0) out = urange(1, out);
      iq_pend[t] -= out;
      iq_credit_count[4*t +: 4] = 4'(out);
      model.note_iq_return(t, out, x);
    end
  endfunction

  // Completions on eight ports

  int drained_until [4];

  localparam int CQ = 4096;
  int cq_due [CQ];
  int cq_id [CQ];
  int cq_code [CQ];
  bit cq_live [CQ];
  bit cq_late [CQ];
  int cq_tail;
  int cq_head;
  int pend_late [4];

  function automatic void schedule_completions(int x, logic [3:0] valid, bit discard);
    for (int k = 0; k < 4; k++) begin
      int id;
      int code;
      int e;
      if (!valid[k] || discard) continue;
      id = model.gp_ids[(x - 3) % 8][k];
      code = 0;
      if (per_mille(p_mispredict)) code = 1;
      else if (per_mille(p_fault)) code = urange(2, 15);
      e = cq_tail % CQ;
      cq_tail++;
      cq_due[e] = x + latency + urange(0, latency_jitter);
      if (ovr_latency.exists(id)) begin
        cq_due[e] = x + ovr_latency[id];
        code = ovr_code[id];
      end
      cq_id[e] = id;
      cq_code[e] = code;
      cq_live[e] = 1;
      cq_late[e] = 0;
    end
  endfunction

  function automatic int ren_lanes(logic [3:0] valid);
    return valid[0] + valid[1] + valid[2] + valid[3];
  endfunction

  function automatic void drive_completions(int x);
    int used;
    int port [8];
    for (int p = 0; p < 8; p++) port[p] = p;
    for (int p = 7; p > 0; p--) begin
      int q;
      int swap;
      q = int'(aux32() % (p + 1));
      swap = port[p];
      port[p] = port[q];
      port[q] = swap;
    end
    cmp_valid = '0;
    cmp_rob = {2{rand32()}};
    cmp_exc = rand32();
    used = 0;
    while (cq_head < cq_tail && !cq_live[cq_head % CQ]) cq_head++;
    if (cmp_hold) return;
    for (int e = cq_head; e < cq_tail && used < 8; e++) begin
      int k;
      int id;
      k = e % CQ;
      if (!cq_live[k] || cq_due[k] > x) continue;
      id = cq_id[k];
      if (cq_late[k]) begin
        pend_late[model.u_tid[id % POOL]]--;
        drained_until[model.u_tid[id % POOL]] = x + 1 + urange(0, drain_extra);
      end else if (cq_code[k] == 1 && model.u_doomed[id % POOL]) begin
        cq_code[k] = 0;
      end
      cq_live[k] = 0;
      cmp_valid[port[used]] = 1;
      cmp_rob[8*port[used] +: 8] = 8'(model.rob_tag(id % POOL));
      cmp_exc[4*port[used] +: 4] = 4'(cq_code[k]);
      model.note_completion(id, cq_code[k], x);
      if (cq_code[k] == 1 && !cq_late[k]) queue_flush(x + urange(mp_delay_lo, mp_delay_hi), model.u_tid[id % POOL], id, 0);
      used++;
    end
  endfunction

  // Core recovery: flushes, one per cycle, and the drained signal

  int fq_when [$];
  int fq_tid [$];
  int fq_id [$];
  bit fq_all [$];
  bit fq_named [$];

  function automatic void queue_flush(int when, int t, int id, bit all);
    fq_when.push_back(when);
    fq_tid.push_back(t);
    fq_id.push_back(id);
    fq_all.push_back(all);
    fq_named.push_back(0);
  endfunction

  // A flush of all that still puts the tag of micro-op id on evt_flush_rob
  function automatic void queue_flush_all_naming(int when, int t, int id);
    queue_flush(when, t, id, 1);
    fq_named[fq_named.size() - 1] = 1;
  endfunction

  // Everything younger than the named slot (or every live slot) will be squashed
  function automatic void doom(int t, int from_index, int x);
    for (int i = from_index; i < model.live_count(t); i++) model.u_doomed[model.live_id(t, i) % POOL] = 1;
    for (int e = cq_head; e < cq_tail; e++) begin
      int k;
      k = e % CQ;
      if (cq_live[k] && !cq_late[k] && model.u_tid[cq_id[k] % POOL] == t && model.u_doomed[cq_id[k] % POOL]) begin
        if (urange(0, 99) < late_percent) begin
          cq_late[k] = 1;
          cq_code[k] = (rand32() % 4 == 0) ? 1 : 0;
          cq_due[k] = x + urange(0, 24);
          pend_late[t]++;
        end else begin
          cq_live[k] = 0;
        end
      end
    end
  endfunction

  function automatic void drive_flush(int x);
    int pick;
    evt_flush_valid = 0;
    evt_flush_tid = 2'(rand32());
    evt_flush_rob = 8'(rand32());
    evt_flush_all = 1'(rand32());
    pick = -1;
    for (int i = 0; i < fq_when.size(); i++) begin
      if (fq_when[i] <= x && (pick < 0 || fq_when[i] < fq_when[pick])) pick = i;
    end
    while (pick >= 0) begin
      int t;
      int id;
      bit all;
      bit named;
      int from;
      int rob;
      t = fq_tid[pick];
      id = fq_id[pick];
      all = fq_all[pick];
      named = fq_named[pick];
      fq_when.delete(pick);
      fq_tid.delete(pick);
      fq_id.delete(pick);
      fq_all.delete(pick);
      fq_named.delete(pick);
      from = 0;
      rob = rand32() & 8'hFF;
      if (!all && id >= 0) begin
        int k;
        k = id % POOL;
        if (model.u_squashed[k] || model.u_doomed[k]) break;
        if (model.u_gone[k] && !(model.hold[t] == HOLD_MISPREDICT && model.hold_id[t] == k)) break;
        rob = model.rob_tag(k);
        if (rob < 0) break;
        from = model.live_count(t);
        for (int i = 0; i < model.live_count(t); i++) begin
          if (model.live_id(t, i) == id) from = i + 1;
        end
        if (model.u_gone[k]) from = 0;
      end else if (!all && id < 0) begin
        rob = -id - 1;
        from = 0;
      end
      if (model.verbose) begin
        $display("bench %0d: flush thread %0d id %0d rob %02h all %0d (gone %0d, hold %0d/%0d, live %0d, from %0d)", x, t, id, rob & 8'hFF,
                 all, (id >= 0) ? model.u_gone[id % POOL] : 0, model.hold[t], model.hold_id[t], model.live_count(t), from);
      end
      if (all && model.live_count(t) > 0 && aux32() % 2 == 0) begin
        rob = model.rob_tag(model.live_id(t, int'(aux32() % model.live_count(t))) % POOL);
        if (rob < 0) rob = 0;
      end
      if (named && model.rob_tag(id % POOL) >= 0) rob = model.rob_tag(id % POOL);
      doom(t, from, x);
      evt_flush_valid = 1;
      evt_flush_tid = 2'(t);
      evt_flush_rob = 8'(rob);
      evt_flush_all = all;
      drained_until[t] = x + 1 + urange(0, drain_extra);
      model.note_flush(t, rob, all, x);
      break;
    end
  endfunction

  function automatic void drive_drained(int x);
    for (int t = 0; t < 4; t++) begin
      evt_flush_drained[t] = !(pend_late[t] > 0 || x < drained_until[t] || (evt_flush_valid && evt_flush_tid == t));
    end
  endfunction

  // A flush by tag of a random live, unsquashed slot of a thread
  function automatic void random_nuke(int x);
    int t;
    int n;
    int i;
    int id;
    t = urange(0, 3);
    n = model.live_count(t);
    if (n == 0) return;
    i = urange(0, n - 1);
    id = model.live_id(t, i);
    if (model.u_squashed[id % POOL] || model.u_doomed[id % POOL] || model.u_ren[id % POOL] < 0 || model.u_ren[id % POOL] > x - 1) return;
    queue_flush(x, t, id, per_mille(p_nuke_all) ? 1 : 0);
  endfunction

  // Miss and branch events

  function automatic void drive_events(int x);
    int t;
    t = urange(0, 3);
    if (per_mille(ev_rate)) evt_l1d_miss[t] = !evt_l1d_miss[t];
    t = urange(0, 3);
    if (per_mille(ev_rate)) evt_l2_miss[t] = !evt_l2_miss[t];
    t = urange(0, 3);
    if (per_mille(ev_rate)) evt_lcb_count[4*t +: 4] = 4'(urange(0, 7));
  endfunction

  // Fetch reports

  logic [1:0] pick_valid_prev;
  logic [3:0] pick_tid_prev;

  function automatic void drive_reports(int x);
    fetch_done_valid = '0;
    fetch_done_tid = 4'(rand32());
    fetch_done_count = 6'(rand32());
    if (rep_mode == 1) begin
      fetch_done_valid = pick_valid_prev;
      fetch_done_tid = pick_tid_prev;
      for (int p = 0; p < 2; p++) fetch_done_count[3*p +: 3] = 3'(urange(0, 7));
    end else if (rep_mode == 2) begin
      fetch_done_valid = 2'(rand32());
    end
  endfunction

  // Per-cycle scoreboard and drivers

  int cycles_since_progress;

  // A simulator that starts clocks from X sees a falling edge at time 0, which is skipped
  bit clk_started;
  bit cfg_clk_started;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_started <= 1;
  end

  always @(posedge cfg_clk) begin
    cfg_edge <= cfg_edge + 1;
    cfg_clk_started <= 1;
  end

  always @(negedge clk) begin
    if (!finished && clk_started) core_cycle();
  end

  function automatic void drive_reset_garbage();
    dec_valid = 1'(rand32());
    dec_tid = 2'(rand32());
    dec_lane_valid = 4'(rand32());
    dec_uop = {8{rand32()}};
    fetch_done_valid = 2'(rand32());
    fetch_done_tid = 4'(rand32());
    fetch_done_count = 6'(rand32());
    ren_old_tag = {4{rand32()}};
    iq_credit_count = 16'(rand32());
    cmp_valid = 8'(rand32());
    cmp_rob = {2{rand32()}};
    cmp_exc = rand32();
    evt_flush_valid = 1'(rand32());
    evt_flush_tid = 2'(rand32());
    evt_flush_rob = 8'(rand32());
    evt_flush_all = 1'(rand32());
    evt_flush_drained = 4'(rand32());
  endfunction

  function automatic void reset_neighbours();
    for (int t = 0; t < 4; t++) begin
      credits[t] = 0;
      iq_pend[t] = 0;
      pend_late[t] = 0;
      drained_until[t] = 0;
      for (int i = 0; i < 64; i++) iq_due[i][t] = 0;
    end
    for (int e = 0; e < CQ; e++) cq_live[e] = 0;
    cq_head = cq_tail;
    fq_when.delete();
    fq_tid.delete();
    fq_id.delete();
    fq_all.delete();
    fq_named.delete();
    old_keep = '0;
    pick_valid_prev = '0;
    evt_l1d_miss = '0;
    evt_l2_miss = '0;
    evt_lcb_count = '0;
  endfunction

  int trace_from;
  int trace_to;

  function automatic void trace_outputs(int x);
    $display("trace %0d out: cred %h fetch %b/%h ren %b t%0d rob %h tag %h ret %b t%0d exc %h tag %h old %h req %b",
             x, dec_credit_count, fetch_valid, fetch_tid, ren_valid, ren_tid, ren_rob, ren_tag, ret_valid, ret_tid, ret_exc,
             ret_tag, ret_old_tag, evt_flush_req);
  endfunction

  function automatic void trace_inputs(int x);
    $display("trace %0d in: dec %b t%0d lanes %b rep %b/%h/%h iq %h cmp %b flush %b t%0d rob %h all %b drained %b l2 %b l1 %b rst %b",
             x, dec_valid, dec_tid, dec_lane_valid, fetch_done_valid, fetch_done_tid, fetch_done_count, iq_credit_count, cmp_valid,
             evt_flush_valid, evt_flush_tid, evt_flush_rob, evt_flush_all, evt_flush_drained, evt_l2_miss, evt_l1d_miss, rst_n);
  endfunction

  function automatic void core_cycle();
    int x;
    logic [4*9-1:0] ren_tags9;
    logic [4*9-1:0] ret_tags9;
    logic [4*9-1:0] ret_old9;
    logic [4*9-1:0] old_tags;
    logic [3:0] keep;
    bit discard;
    x = cycle;
    model.start_cycle(x, $realtime);
    if (x >= trace_from && x <= trace_to) trace_outputs(x);

    // Core reset edges requested by the tests
    if (core_quiet_outputs(x) || x == core_first) begin
      if (x == core_first) begin
        reset_neighbours();
        core_out_ns = $realtime - period_ns / 2.0;
      end
      if ({fetch_valid, ren_valid, ret_valid, evt_flush_req} != 0 || fetch_tid != 0 || ren_tid != 0 || ren_uop != 0
          || ren_tag != 0 || ren_rob != 0 || ret_tid != 0 || ret_pc_offset != 0 || ret_arch != 0 || ret_tag != 0
          || ret_old_tag != 0 || ret_exc != 0) begin
        model.fail("core outputs are not 0 while the core is in reset");
      end
      if (x != core_first && dec_credit_count != 0) model.fail("dec_credit_count is not 0 while the core is in reset");
    end

    if (!model.in_reset) begin
      for (int k = 0; k < 4; k++) begin
        ren_tags9[9*k +: 9] = 9'(ren_tag[TAG_W*k +: TAG_W]);
        ret_tags9[9*k +: 9] = 9'(ret_tag[TAG_W*k +: TAG_W]);
        ret_old9[9*k +: 9] = 9'(ret_old_tag[TAG_W*k +: TAG_W]);
      end
      if ($isunknown({dec_credit_count, fetch_valid, ren_valid, ret_valid, evt_flush_req})) begin
        model.fail("a valid or credit output is unknown");
      end
      model.check_credits(dec_credit_count);
      model.check_ren(ren_valid, ren_tid, ren_uop, ren_tags9, ren_rob, old_tags, keep, discard);
      model.check_ret(ret_valid, ret_tid, ret_pc_offset, ret_arch, ret_tags9, ret_old9, ret_exc);
      model.note_picks(fetch_valid, fetch_tid, x);
      if (check_flush_req_on) model.check_flush_req(evt_flush_req);
      model.mid_cycle();
      if (ret_valid != 0) begin
        for (int k = 0; k < 4; k++) begin
          if (ret_valid[k] && ret_exc[4*k +: 4] >= 2) queue_flush(x + urange(fault_delay_lo, fault_delay_hi), ret_tid, 0, 1);
        end
      end
      if (ren_valid != 0 || ret_valid != 0 || !work_left()) cycles_since_progress = 0;
      else cycles_since_progress++;
    end

    // Inputs of this cycle
    if (model.in_reset) begin
      drive_reset_garbage();
      // Inputs are ignored while rst_n is low, but must be idle from its release until the first cycle
      if (rst_n) begin
        dec_valid = 0;
        fetch_done_valid = '0;
        iq_credit_count = '0;
        cmp_valid = '0;
        evt_flush_valid = 0;
        evt_l1d_miss = '0;
        evt_l2_miss = '0;
        evt_lcb_count = '0;
      end
    end else begin
      drive_old_tags();
      old_next = old_tags;
      old_keep = keep;
      if (ren_valid != 0) begin
        schedule_completions(x, ren_valid, discard);
        if (!discard) iq_due[(x + iq_delay) % 64][ren_tid] += ren_lanes(ren_valid);
      end
      drive_decode(x);
      drive_reports(x);
      drive_iq(x);
      drive_completions(x);
      if (p_nuke > 0 && per_mille(p_nuke)) random_nuke(x);
      if (answer_flush_req) begin
        for (int t = 0; t < 4; t++) begin
          if (evt_flush_req[t]) queue_flush(x + urange(0, 3), t, 0, 1);
        end
      end
      drive_flush(x);
      drive_drained(x);
      drive_events(x);
      model.note_reports(fetch_done_valid, fetch_done_tid, fetch_done_count, x);
      model.note_events(evt_l1d_miss, evt_l2_miss, evt_lcb_count, x);
      model.note_drained(evt_flush_drained, x);
      pick_valid_prev = fetch_valid;
      pick_tid_prev = fetch_tid;
      for (int t = 0; t < 4; t++) begin
        credits[t] += dec_credit_count[7*t +: 7];
        if (credits[t] > QUEUE_DEPTH) begin
          model.fail($sformatf("decode holds %0d credits of thread %0d, more than the queue", credits[t], t));
          credits[t] = QUEUE_DEPTH;
        end
      end
      model.end_cycle();
    end

    if (x >= trace_from && x <= trace_to) trace_inputs(x);

    // Reset pins change after this cycle's inputs
    if (core_assert_req) begin
      core_assert_req = 0;
      rst_n = 0;
      rst_fall_cycle = x;
      rst_fall_ns = $realtime;
      rst_fall_edge = cfg_edge;
      rst_fall_new = 1;
      core_first = 32'h3fff_ffff;
      model.core_reset_assert();
    end else if (core_release_req) begin
      core_release_req = 0;
      rst_n = 1;
      rst_rise_edge = cfg_edge;
      core_first = x + reset_edges;
      model.core_reset_release(x + reset_edges);
    end

    if (model.errors >= max_errors) finish_run();
  endfunction

  // Register port on cfg_clk

  localparam int CFG_IDLE = 0;
  localparam int CFG_WAIT_ACK = 1;
  localparam int CFG_WAIT_DROP = 2;

  int ca_write [$];
  int ca_addr [$];
  int ca_data [$];
  int ca_mode [$];
  int ca_expect [$];
  int cfg_state;
  int cfg_cycle;
  int cfg_first;
  int cfg_fall_cycle;
  bit cfg_assert_req;
  bit cfg_release_req;
  int cfg_wait;
  bit cfg_core_reset_seen;
  bit cfg_after_reset;
  int cfg_pre_value;
  int cfg_pre_alt;
  real cfg_start_ns;
  logic cfg_req_prev;
  logic cfg_ack_prev;
  logic [31:0] cfg_rdata_prev;
  int cfg_reads_checked;
  int cfg_read_value;
  int cfg_answer_limit;
  bit cfg_trace;

  // Register-port timing in rising cfg_clk edges, judged against deadlines at the nominal clock ratio
  bit cfg_nominal;
  int cfg_answer_floor;
  int cfg_req_edge;
  int cfg_drop_edge;
  int cfg_release_edge;
  bit cfg_reset_hit;
  bit cfg_pending_at_fall;
  bit cfg_late;
  int cfg_serial;
  int cfg_req_edge_log [64];
  int cfg_ack_edge_log [64];
  int longest_answer;
  int longest_answer_core_reset;
  int longest_answer_port_reset;
  int longest_drop;
  int answers_at_fall;

  localparam int MODE_NONE = 0;
  localparam int MODE_MODEL = 1;
  localparam int MODE_VALUE = 2;
  localparam int MODE_BOUNDS = 3;

  function automatic void cfg_access(bit write, int addr, int data, int mode, int expect_value);
    ca_write.push_back(write);
    ca_addr.push_back(addr);
    ca_data.push_back(data);
    ca_mode.push_back(mode);
    ca_expect.push_back(expect_value);
  endfunction

  task automatic cfg_wait_all();
    int guard;
    guard = 0;
    while ((ca_write.size() > 0 || cfg_state != CFG_IDLE) && !finished) begin
      @(posedge clk);
      guard++;
      if (guard > 200000) begin
        model.fail("register port queue never drained");
        finish_run();
      end
    end
  endtask

  function automatic void cfg_write_reg(int addr, int data);
    cfg_access(1, addr, data, MODE_NONE, 0);
  endfunction

  function automatic void cfg_read_reg(int addr);
    cfg_access(0, addr, 0, MODE_MODEL, 0);
  endfunction

  real core_out_ns;

  function automatic bit core_in_reset_at(real t);
    return rst_fall_ns <= t && rst_fall_ns > 0.0 && !(core_out_ns > rst_fall_ns && core_out_ns <= t);
  endfunction

  function automatic bit core_in_reset_now();
    return rst_n == 0 || cycle < core_first;
  endfunction

  always @(negedge cfg_clk) begin
    if (!finished && cfg_clk_started) cfg_cycle_step();
  end

  function automatic void cfg_check_read(int addr, int mode, int expect_value, logic [31:0] data, bit before_reset);
    int value;
    int alt;
    cfg_read_value = data;
    if (mode == MODE_NONE) return;
    if (mode == MODE_VALUE) begin
      if (data != expect_value) model.fail($sformatf("register 0x%02h read %h, expected %h", addr, data, expect_value));
      cfg_reads_checked++;
      return;
    end
    if (mode == MODE_BOUNDS) begin
      if (addr >= REG_USE_A && addr < REG_USE_A + 4 && (data[15:7] != 0 || data[31:23] != 0 || data[6:0] > IQ_ENTRIES || data[22:16] > ROB_ROWS)) begin
        model.fail($sformatf("USE_A[%0d] read %h, outside its fields or totals", addr & 3, data));
      end
      if ((addr >= REG_USE_B && addr < REG_USE_B + 4 || addr == REG_FREE) && (data[15:9] != 0 || data[31:25] != 0
          || data[8:0] > model.ntags || data[24:16] > model.ntags)) begin
        model.fail($sformatf("register 0x%02h read %h, outside its fields or totals", addr, data));
      end
      cfg_reads_checked++;
      return;
    end
    void'(model.reg_expect(addr, value, alt));
    if (before_reset) begin
      value = cfg_pre_value;
      alt = cfg_pre_alt;
    end
    if (data != value && !(alt >= 0 && data == alt)) begin
      if (alt >= 0) model.fail($sformatf("register 0x%02h read %h, expected %h or %h", addr, data, value, alt));
      else model.fail($sformatf("register 0x%02h read %h, expected %h", addr, data, value));
    end else if (!before_reset) begin
      model.reg_resolve(addr, data);
    end
    cfg_reads_checked++;
  endfunction

  // Edge by which cfg_ack must have risen. While the core is in reset there is none, and the count
  // restarts when rst_n rises.
  function automatic int answer_deadline();
    int from;
    from = cfg_req_edge;
    if (cfg_reset_hit) begin
      if (rst_n == 0) return NEVER;
      if (rst_rise_edge > from) from = rst_rise_edge;
    end
    if (cfg_after_reset && cfg_release_edge > from) from = cfg_release_edge;
    return from + cfg_answer_limit;
  endfunction

  // Longest answers, by what the access met
  function automatic void note_answer();
    int from;
    if (cfg_pending_at_fall && cfg_edge == rst_fall_edge + 1) begin
      answers_at_fall++;
    end else if (cfg_reset_hit && !(cfg_pending_at_fall && cfg_edge <= rst_fall_edge)) begin
      from = (rst_rise_edge > cfg_req_edge) ? rst_rise_edge : cfg_req_edge;
      if (cfg_edge - from > longest_answer_core_reset) longest_answer_core_reset = cfg_edge - from;
    end else if (cfg_after_reset) begin
      from = (cfg_release_edge > cfg_req_edge) ? cfg_release_edge : cfg_req_edge;
      if (cfg_edge - from > longest_answer_port_reset) longest_answer_port_reset = cfg_edge - from;
    end else if (cfg_edge - cfg_req_edge > longest_answer) begin
      longest_answer = cfg_edge - cfg_req_edge;
    end
  endfunction

  function automatic void cfg_cycle_step();
    bit in_cfg_reset;
    cfg_cycle++;
    in_cfg_reset = cfg_cycle > cfg_fall_cycle && cfg_cycle < cfg_first;

    // State of the handshake when rst_n fell, which no step has changed since
    if (rst_fall_new) begin
      rst_fall_new = 0;
      cfg_pending_at_fall = cfg_state == CFG_WAIT_ACK;
      if (cfg_pending_at_fall) cfg_reset_hit = 1;
    end

    // Handshake rules
    if (in_cfg_reset) begin
      if (cfg_ack !== 0 || cfg_rdata !== 0) model.fail("cfg_ack or cfg_rdata is not 0 in register-port reset");
    end else if (cfg_cycle > cfg_first) begin
      if ($isunknown(cfg_ack)) model.fail("cfg_ack is unknown");
      if (cfg_ack && !cfg_ack_prev && !cfg_req_prev) model.fail("cfg_ack rose without cfg_req");
      if (!cfg_ack && cfg_ack_prev && cfg_req_prev) model.fail("cfg_ack fell while cfg_req was high");
      if (cfg_ack && cfg_ack_prev && cfg_rdata != cfg_rdata_prev) model.fail("cfg_rdata changed while cfg_ack was high");
      // cfg_ack rose at the rising edge half a period ago. An answer that had reached the port when
      // rst_n fell is acknowledged at the next edge, which at the nominal ratio is no earlier than the
      // usual fifth edge after cfg_req rose.
      if (cfg_ack && !cfg_ack_prev) begin
        if (cfg_edge == rst_fall_edge + 1) begin
          if (!cfg_pending_at_fall) begin
            model.fail("cfg_ack rose at the first cfg_clk edge after rst_n fell, with no access waiting when it fell");
          end else if (cfg_edge < cfg_req_edge + cfg_answer_floor) begin
            model.fail($sformatf("cfg_ack rose at the first cfg_clk edge after rst_n fell, %0d edges after cfg_req, too early for an answer",
                                 cfg_edge - cfg_req_edge));
          end
        end else if (core_in_reset_at($realtime - cfg_period_ns / 2.0)) begin
          model.fail("cfg_ack rose while the core is in reset");
        end
      end
    end
    cfg_ack_prev = cfg_ack;
    cfg_rdata_prev = cfg_rdata;

    if (in_cfg_reset || cfg_cycle < cfg_first) begin
      if (cfg_state != CFG_IDLE && ca_write.size() > 0) begin
        int lost_write;
        int lost_addr;
        lost_write = ca_write[0];
        lost_addr = ca_addr[0];
        if (lost_write) model.reg_write_lost(ca_addr[0], ca_data[0]);
        void'(ca_write.pop_front());
        void'(ca_addr.pop_front());
        void'(ca_data.pop_front());
        void'(ca_mode.pop_front());
        void'(ca_expect.pop_front());
        // Read back an interrupted write before any other access. The model can follow only one
        // unknown value per register.
        if (lost_write && model.reg_writable(lost_addr)) begin
          ca_write.push_front(0);
          ca_addr.push_front(lost_addr);
          ca_data.push_front(0);
          ca_mode.push_front(MODE_MODEL);
          ca_expect.push_front(0);
        end
      end
      cfg_state = CFG_IDLE;
      cfg_req = 0;
      cfg_write = 1'(rand32());
      cfg_addr = 8'(rand32());
      cfg_wdata = rand32();
    end else begin
      // A short core reset can fall between two register-port edges
      if (rst_n == 0 || (cfg_state != CFG_IDLE && rst_fall_ns >= cfg_start_ns)) cfg_core_reset_seen = 1;
      case (cfg_state)
        CFG_IDLE: begin
          if (ca_write.size() > 0) begin
            int value;
            cfg_req = 1;
            cfg_write = ca_write[0];
            cfg_addr = 8'(ca_addr[0]);
            cfg_wdata = ca_data[0];
            cfg_core_reset_seen = core_in_reset_now();
            cfg_reset_hit = core_in_reset_now() || cfg_edge - rst_rise_edge < 8;
            cfg_pending_at_fall = 0;
            cfg_late = 0;
            cfg_req_edge = cfg_edge;
            cfg_serial++;
            cfg_req_edge_log[cfg_serial % 64] = cfg_edge;
            cfg_ack_edge_log[cfg_serial % 64] = -1;
            cfg_start_ns = $realtime;
            void'(model.reg_expect(ca_addr[0], cfg_pre_value, cfg_pre_alt));
            if (ca_write[0]) model.reg_write_start(ca_addr[0], ca_data[0]);
            cfg_wait = 0;
            cfg_state = CFG_WAIT_ACK;
            if (cfg_trace) $display("cfg %0d: %s 0x%02h data %h starts (core cycle %0d)", cfg_cycle, ca_write[0] ? "write" : "read",
                                    ca_addr[0], ca_data[0], cycle);
          end
        end
        CFG_WAIT_ACK: begin
          cfg_wait++;
          if (core_in_reset_now()) cfg_wait = 0;
          if (cfg_ack) begin
            bit before_reset;
            if (cfg_trace) $display("cfg %0d: ack for 0x%02h, rdata %h (core cycle %0d)", cfg_cycle, ca_addr[0], cfg_rdata, cycle);
            // Performed before the core reset, which undoes a write
            before_reset = cfg_pending_at_fall && cfg_edge <= rst_fall_edge + 1;
            cfg_ack_edge_log[cfg_serial % 64] = cfg_edge;
            note_answer();
            if (ca_write[0]) begin
              if (cfg_rdata != 0) model.fail($sformatf("cfg_rdata is %h during a write acknowledge", cfg_rdata));
              if (before_reset) model.reg_write_undone(ca_addr[0], ca_data[0]);
              else if (core_in_reset_now()) model.reg_write_lost(ca_addr[0], ca_data[0]);
              else model.reg_write_done(ca_addr[0], ca_data[0]);
            end else begin
              cfg_check_read(ca_addr[0], ca_mode[0], ca_expect[0], cfg_rdata, before_reset);
            end
            cfg_req = 0;
            cfg_write = 1'(rand32());
            cfg_addr = 8'(rand32());
            cfg_wdata = rand32();
            cfg_drop_edge = cfg_edge;
            cfg_late = 0;
            cfg_state = CFG_WAIT_DROP;
            cfg_wait = 0;
          end else if (cfg_nominal) begin
            if (!cfg_late && cfg_edge >= answer_deadline()) begin
              model.fail($sformatf("no cfg_ack for the access to 0x%02h within %0d cfg_clk cycles of cfg_req%s rising", ca_addr[0],
                                   cfg_answer_limit, cfg_reset_hit ? " or rst_n" : ""));
              cfg_late = 1;
            end
          end else if (cfg_wait > cfg_answer_limit + ((cfg_core_reset_seen || cfg_after_reset) ? 8 : 0)) begin
            model.fail($sformatf("no cfg_ack for the access to 0x%02h within %0d cfg_clk cycles", ca_addr[0], cfg_answer_limit));
            cfg_wait = 0;
          end
        end
        default: begin
          cfg_wait++;
          if (core_in_reset_now()) cfg_wait = 0;
          if (!cfg_ack) begin
            if (cfg_edge - cfg_drop_edge > longest_drop) longest_drop = cfg_edge - cfg_drop_edge;
            cfg_after_reset = 0;
            void'(ca_write.pop_front());
            void'(ca_addr.pop_front());
            void'(ca_data.pop_front());
            void'(ca_mode.pop_front());
            void'(ca_expect.pop_front());
            cfg_state = CFG_IDLE;
          end else if (cfg_nominal) begin
            if (!cfg_late && cfg_edge >= cfg_drop_edge + cfg_answer_limit) begin
              model.fail($sformatf("cfg_ack stayed high %0d cfg_clk cycles after cfg_req fell", cfg_answer_limit));
              cfg_late = 1;
            end
          end else if (cfg_wait > cfg_answer_limit + ((cfg_core_reset_seen || cfg_after_reset) ? 8 : 0)) begin
            model.fail($sformatf("cfg_ack stayed high %0d cfg_clk cycles after cfg_req fell", cfg_answer_limit));
            cfg_wait = 0;
          end
        end
      endcase
    end
    cfg_req_prev = cfg_req;

    if (cfg_assert_req) begin
      cfg_assert_req = 0;
      cfg_rst_n = 0;
      cfg_fall_cycle = cfg_cycle;
      cfg_first = 32'h3fff_ffff;
    end else if (cfg_release_req) begin
      cfg_release_req = 0;
      cfg_rst_n = 1;
      cfg_first = cfg_cycle + reset_edges;
      cfg_release_edge = cfg_edge;
      cfg_after_reset = 1;
    end
  endfunction

  // Test tasks

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic core_reset(int low_cycles);
    @(posedge clk);
    core_assert_req = 1;
    wait_cycles(low_cycles + 1);
    core_release_req = 1;
    @(posedge clk);
    while (cycle <= core_first) @(posedge clk);
  endtask

  task automatic cfg_reset(int low_cycles);
    @(posedge cfg_clk);
    cfg_assert_req = 1;
    repeat (low_cycles + 1) @(posedge cfg_clk);
    cfg_release_req = 1;
    @(posedge cfg_clk);
    while (cfg_cycle < cfg_first) @(posedge cfg_clk);
  endtask

  function automatic bit work_left();
    if (!model.idle()) return 1;
    if (fq_when.size() > 0) return 1;
    for (int e = cq_head; e < cq_tail; e++) begin
      if (cq_live[e % CQ]) return 1;
    end
    for (int t = 0; t < 4; t++) begin
      if (iq_pend[t] > 0 || pend_late[t] > 0 || drained_until[t] > cycle) return 1;
    end
    return 0;
  endfunction

  task automatic wait_quiet(int limit);
    int n;
    n = 0;
    while (work_left() && !finished) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        model.fail("the block did not drain its work");
        finish_run();
      end
    end
    wait_cycles(40);
  endtask

  task automatic quiet_traffic();
    dec_on = 0;
    p_nuke = 0;
    p_mispredict = 0;
    p_fault = 0;
    ev_rate = 0;
    cmp_hold = 0;
    iq_hold = 0;
    answer_flush_req = 0;
    @(posedge clk);
    // Step off the capturing edge, so the input flops and the model see the change in the same cycle
    #0.1;
    evt_l2_miss = '0;
    evt_lcb_count = '0;
  endtask

  task automatic restore_defaults();
    cfg_wait_all();
    for (int a = 0; a < 8'h50; a++) begin
      if (model.reg_writable(a) && (model.reg_val[a] != model.reg_default(a) || model.reg_amb_until[a] >= cycle)) begin
        cfg_write_reg(a, model.reg_default(a));
      end
    end
    cfg_wait_all();
  endtask

  // Every tag, credit, issue-queue entry and ROB row must be back
  task automatic check_all_back(string label);
    int rows;
    quiet_traffic();
    wait_quiet(60000);
    model.settle();
    for (int t = 0; t < 4; t++) begin
      if (credits[t] != QUEUE_DEPTH) model.fail($sformatf("%s: decode holds %0d credits of thread %0d", label, credits[t], t));
      cfg_read_reg(REG_USE_A + t);
      cfg_read_reg(REG_USE_B + t);
    end
    cfg_read_reg(REG_FREE);
    cfg_wait_all();
    rows = 0;
    for (int t = 0; t < 4; t++) rows += model.rows_held[t];
    $display("%s: all back at cycle %0d (%0d partial tail rows held)", label, cycle, rows);
  endtask

  task automatic read_all_registers();
    for (int a = 0; a < 256; a++) begin
      if (a < 8'h50 || a == REG_ID || (a & 8'h0F) == 8'h0F || a == 8'h80 || a == 8'hFF) cfg_read_reg(a);
    end
    cfg_wait_all();
  endtask

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("register port: longest answer %0d cfg_clk edges, %0d after a core reset, %0d after a register-port reset,",
             longest_answer, longest_answer_core_reset, longest_answer_port_reset);
    $display("register port: cfg_ack low %0d edges after cfg_req, %0d answers at the first edge after rst_n fell", longest_drop,
             answers_at_fall);
    $display("dispatched %0d, retired %0d, groups %0d, flushes %0d, killed groups %0d, discarded groups %0d",
             model.stat_disp, model.stat_ret, model.stat_groups, model.stat_flushes, model.stat_kills, model.stat_discards);
    $display("faults %0d, mispredicted branches %0d, holds %0d, flush requests %0d, register reads checked %0d, fetch cycles checked %0d",
             model.stat_faults, model.stat_mispredicts, model.stat_holds, model.stat_flush_req, cfg_reads_checked, model.fetch_checked);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endfunction

  // Settings for random traffic
  task automatic traffic_defaults();
    dec_on = 1;
    dec_mask = 4'hF;
    dec_full = 0;
    dec_rate = 70;
    mix_int = 40;
    mix_fp = 30;
    mix_none = 20;
    mix_three = 4;
    dec_lanes_max = 4;
    latency = 8;
    latency_jitter = 12;
    cmp_hold = 0;
    iq_delay = 3;
    iq_hold = 0;
    p_mispredict = 8;
    p_fault = 3;
    mp_delay_lo = 0;
    mp_delay_hi = 12;
    p_nuke = 4;
    p_nuke_all = 300;
    late_percent = 50;
    drain_extra = 6;
    ev_rate = 20;
    rep_mode = 1;
    answer_flush_req = 1;
    check_flush_req_on = 1;
    fault_delay_lo = 1;
    fault_delay_hi = 6;
  endtask

  // Directed stimulus tasks

  int latency_arg;

  task automatic step();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  task automatic steps(int n);
    repeat (n) step();
  endtask

  // Sends a bundle in the current cycle and gives back the id of its first micro-op
  task automatic send_now(int t, int lanes, int cls, output int id);
    int sent_before;
    sent_before = last_bundle_cycle;
    sched_bundle_cycle.push_back(cycle);
    sched_bundle_tid.push_back(t);
    sched_bundle_lanes.push_back(lanes);
    sched_bundle_class.push_back(cls);
    step();
    if (last_bundle_cycle == sent_before) begin
      model.fail($sformatf("directed bundle for thread %0d could not be sent (credits %0d)", t, credits[t]));
    end
    id = last_bundle_id;
  endtask

  function automatic void override(int id, int lat, int code);
    ovr_latency[id] = lat;
    ovr_code[id] = code;
  endfunction

  task automatic directed_quiet();
    traffic_defaults();
    dec_on = 0;
    p_mispredict = 0;
    p_fault = 0;
    p_nuke = 0;
    ev_rate = 0;
    latency_jitter = 0;
    answer_flush_req = 0;
    @(posedge clk);
    // Step off the capturing edge, as above
    #0.1;
    evt_l1d_miss = '0;
    evt_l2_miss = '0;
    evt_lcb_count = '0;
  endtask

  function automatic real rate(int count, int cycles);
    return real'(count) / real'(cycles);
  endfunction

  // Random settings for one phase of random traffic
  task automatic random_phase_settings();
    dec_rate = urange(30, 100);
    dec_full = urange(0, 3) == 0;
    dec_lanes_max = urange(1, 4);
    dec_mask = 4'(urange(1, 15));
    if (urange(0, 2) == 0) dec_mask = 4'hF;
    mix_int = urange(0, 60);
    mix_fp = urange(0, 60);
    mix_none = urange(0, 40);
    mix_three = urange(0, 8);
    if (mix_int + mix_fp + mix_none + mix_three == 0) mix_none = 1;
    latency = urange(1, 30);
    latency_jitter = urange(0, 16);
    iq_delay = urange(1, 12);
    p_mispredict = urange(0, 20);
    p_fault = urange(0, 6);
    mp_delay_lo = urange(0, 3);
    mp_delay_hi = mp_delay_lo + urange(0, 12);
    fault_delay_lo = urange(0, 4);
    fault_delay_hi = fault_delay_lo + urange(0, 10);
    p_nuke = urange(0, 8);
    p_nuke_all = urange(0, 500);
    late_percent = urange(0, 100);
    drain_extra = urange(0, 24);
    ev_rate = urange(0, 40);
    rep_mode = urange(1, 2);
  endtask

  function automatic int random_share_value(int r);
    int total;
    int res;
    int cap;
    total = (r == RES_IQ) ? IQ_ENTRIES : (r == RES_ROB) ? ROB_ROWS : PREGS - 128;
    res = urange(0, total / 3);
    if (urange(0, 5) == 0) res = urange(total / 3, total);
    case (urange(0, 7))
      0: cap = 0;
      1: cap = urange(1, 3);
      2: cap = urange(1, total / 4);
      default: cap = urange(total / 4, total + 8);
    endcase
    if (urange(0, 9) == 0) return int'(rand32());
    return (cap << 16) | res | (int'(rand32()) & 32'hFE00_FE00);
  endfunction

  task automatic random_register_traffic();
    int n;
    n = urange(2, 6);
    for (int i = 0; i < n; i++) begin
      int r;
      int t;
      r = urange(0, 4);
      t = urange(0, 3);
      if (r == 4) cfg_write_reg(REG_THREAD + t, (urange(0, 5) == 0) ? int'(rand32() & 32'hFFFF_FFF0) : int'(rand32() | 1));
      else cfg_write_reg(((r == RES_IQ) ? REG_IQ : (r == RES_INT) ? REG_INT : (r == RES_FP) ? REG_FP : REG_ROB) + t, random_share_value(r));
      if (urange(0, 1) == 0) cfg_read_reg(urange(0, 8'h4F));
      else cfg_access(0, (urange(0, 2) == 0) ? REG_FREE : (urange(0, 1) ? REG_USE_A : REG_USE_B) + urange(0, 3), 0, MODE_BOUNDS, 0);
    end
  endtask

  // Sustained workload

  task automatic test_workload();
    int window;
    int warm;
    int c0;
    int d0;
    int r0;
    longint trip0;
    int trip_n0;
    string mix;
    $display("covers: R14 (workload at completion latency %0d), dispatch and retire throughput, R6 (both picks reported every cycle),",
             latency_arg);
    $display("covers: register reads during traffic, every tag, credit, issue-queue entry and ROB row back at the end");
    traffic_defaults();
    latency = latency_arg;
    latency_jitter = 0;
    dec_full = 1;
    dec_rate = 100;
    p_mispredict = 0;
    p_fault = 0;
    p_nuke = 0;
    ev_rate = 0;
    iq_delay = 4;
    answer_flush_req = 0;
    mix = "int";
    void'($value$plusargs("mix=%s", mix));
    evt_l1d_miss = '0;
    evt_l2_miss = '0;
    evt_lcb_count = '0;
    mix_three = 0;
    if (mix == "int") begin
      mix_int = 100;
      mix_fp = 0;
      mix_none = 0;
    end else begin
      mix_int = 45;
      mix_fp = 45;
      mix_none = 10;
    end
    warm = 600;
    window = 4000;
    void'($value$plusargs("window=%d", window));
    dec_on = 1;
    steps(warm);
    c0 = cycle;
    d0 = model.stat_disp;
    r0 = model.stat_ret;
    trip0 = model.stat_trip_sum;
    trip_n0 = model.stat_trip_n;
    for (int i = 0; i < 6; i++) begin
      cfg_access(0, REG_FREE, 0, MODE_BOUNDS, 0);
      cfg_access(0, REG_USE_A + i % 4, 0, MODE_BOUNDS, 0);
      cfg_access(0, REG_USE_B + i % 4, 0, MODE_BOUNDS, 0);
    end
    steps(window);
    $display("FIGURE dispatch_per_cycle %0.3f", rate(model.stat_disp - d0, cycle - c0));
    $display("FIGURE retire_per_cycle %0.3f", rate(model.stat_ret - r0, cycle - c0));
    $display("FIGURE tag_round_trip_cycles %0.2f", real'(model.stat_trip_sum - trip0) / real'(model.stat_trip_n - trip_n0));
    $display("workload: %s destinations, completion latency %0d, window of %0d cycles", mix, latency, cycle - c0);
    check_all_back("workload");
  endtask

  // Random traffic with register writes, flushes, faults and events

  task automatic test_random();
    int phases;
    $display("covers: random traffic with mispredictions, faults, flushes at any stage, late completions, events, flush requests,");
    $display("covers: register writes during traffic, caps below use, caps of 0, reservations summing above a total, disabled threads,");
    $display("covers: R6 and R15 (selector counters against the model), every tag, credit, issue-queue entry and ROB row back at the end");
    traffic_defaults();
    phases = 5;
    void'($value$plusargs("phases=%d", phases));
    for (int p = 0; p < phases; p++) begin
      random_phase_settings();
      dec_on = 1;
      restore_defaults();
      random_register_traffic();
      steps(urange(500, 1100));
      random_register_traffic();
      steps(urange(200, 500));
    end
    // Deep ROB with long latencies and few destinations, to bring every event to the high rows
    random_phase_settings();
    latency = urange(60, 100);
    latency_jitter = 30;
    mix_int = 15;
    mix_fp = 15;
    mix_none = 70;
    iq_delay = 1;
    dec_rate = 100;
    dec_mask = 4'hF;
    dec_on = 1;
    restore_defaults();
    steps(1200);
    restore_defaults();
    check_all_back("random");
    read_all_registers();
  endtask

  // Flushes at every stage, and of a thread that dispatches every cycle

  task automatic test_flush();
    int anchor;
    int id;
    $display("covers: R1 (flush of a thread dispatching every cycle, at D0, D1 and D2), flush at every pipeline stage,");
    $display("covers: case 4 (group on ren_ after its flush discarded, issue-queue entries returned by the block), bundle in the flush");
    $display("covers: cycle dropped and the next one kept, R15 (front counters cleared by flushes), every resource back after each part");
    directed_quiet();
    latency = 60;

    // One bundle, flushed at each stage from decode capture to the ROB
    for (int mode = 0; mode < 3; mode++) begin
      for (int s = 0; s <= 9; s++) begin
        send_now(0, 1, urange(0, 2), anchor);
        override(anchor, 12, 0);
        steps(8);
        send_now(0, 4, -1, id);
        if (s > 1) steps(s - 1);
        if (mode == 0) queue_flush(cycle, 0, anchor, 0);
        else if (mode == 1) queue_flush(cycle, 0, 0, 1);
        else queue_flush(cycle, 0, -(((cycle % 60) + 2) * 4 + 1) - 1, 0);
        if (s == 0) begin
          fq_when[fq_when.size() - 1] = last_bundle_cycle;
        end
        step();
        send_now(0, 2, -1, id);
        steps(70);
      end
      wait_quiet(4000);
    end
    check_all_back("stage sweep");

    // Thread 0 dispatches every cycle and is flushed again and again
    traffic_defaults();
    p_mispredict = 0;
    p_fault = 0;
    p_nuke = 0;
    ev_rate = 0;
    answer_flush_req = 0;
    dec_mask = 4'b0001;
    dec_full = 1;
    dec_rate = 100;
    latency = 30;
    mix_int = 50;
    mix_fp = 40;
    mix_none = 10;
    dec_on = 1;
    steps(100);
    for (int i = 0; i < 12; i++) begin
      int n;
      n = model.live_count(0);
      if (n > 0 && i % 3 != 2) queue_flush(cycle, 0, model.live_id(0, urange(0, n - 1)), 0);
      else queue_flush(cycle, 0, 0, 1);
      steps(urange(20, 45) + i % 3);
    end
    dec_mask = 4'b0011;
    rep_mode = 2;
    for (int i = 0; i < 12; i++) begin
      queue_flush(cycle, i % 2, 0, 1);
      steps(i % 4 + 1);
    end
    check_all_back("flush of a busy thread");
  endtask

  // Mispredictions, faults and holds

  task automatic test_branch();
    int id;
    int id2;
    int delays [4];
    $display("covers: R3 (misprediction flush 0, 1, 2 and 10 cycles after the branch completes, younger micro-ops done),");
    $display("covers: R2 (faults with integer and FP destinations, tag count), case 1 (late flush naming the held branch while rows");
    $display("covers: are reused by other threads), case 5 (a younger branch's flush does not end a fault hold), a flush of all");
    $display("covers: naming a marked branch before it retires, a flush of all for one thread whose tag names another thread's");
    $display("covers: marked branch at ROB tags 222, 223 and 224");
    directed_quiet();
    delays[0] = 0;
    delays[1] = 1;
    delays[2] = 2;
    delays[3] = 10;

    // Branch completes last, after the micro-ops behind it
    for (int i = 0; i < 8; i++) begin
      mp_delay_lo = delays[i % 4];
      mp_delay_hi = delays[i % 4];
      send_now(i % 4, 4, (i < 4) ? 1 : 2, id);
      send_now(i % 4, 4, -1, id2);
      override(id, 20, 1);
      for (int k = 1; k < 4; k++) override(id + k, 4, 0);
      for (int k = 0; k < 4; k++) override(id2 + k, 5, 0);
      steps(70);
      send_now(i % 4, 3, -1, id);
      steps(40);
    end
    wait_quiet(4000);

    // Faults with integer and FP destinations
    fault_delay_lo = 1;
    fault_delay_hi = 8;
    for (int i = 0; i < 8; i++) begin
      send_now(1, 4, (i % 2) ? 2 : 1, id);
      override(id + 1, 6, urange(2, 15));
      send_now(1, 2, -1, id2);
      steps(60);
    end
    wait_quiet(4000);
    check_all_back("faults");

    // Late flush of a held branch while other threads recycle rows
    dec_mask = 4'b1110;
    dec_full = 0;
    dec_rate = 100;
    latency = 3;
    latency_jitter = 2;
    mix_none = 60;
    dec_on = 1;
    steps(50);
    for (int i = 0; i < 4; i++) begin
      mp_delay_lo = 60 + 10 * i;
      mp_delay_hi = 60 + 10 * i;
      send_now(0, 2, -1, id);
      override(id, 6, 1);
      override(id + 1, 4, 0);
      steps(120);
    end
    dec_on = 0;
    wait_quiet(4000);

    // Older fault holds the thread, a younger branch's flush arrives meanwhile
    fault_delay_lo = 40;
    fault_delay_hi = 40;
    mp_delay_lo = 2;
    mp_delay_hi = 2;
    for (int i = 0; i < 4; i++) begin
      send_now(2, 4, 1, id);
      override(id, 5, 3 + i);
      override(id + 1, 4, 0);
      override(id + 2, 14, 1);
      override(id + 3, 6, 0);
      send_now(2, 4, -1, id2);
      for (int k = 0; k < 4; k++) override(id2 + k, 5, 0);
      steps(90);
    end
    wait_quiet(4000);

    // Flush of all naming a marked branch that has not retired, with the oldest slot still busy
    mp_delay_lo = 200;
    mp_delay_hi = 200;
    for (int i = 0; i < 6; i++) begin
      send_now(3, 4, (i % 2) ? 2 : 1, id);
      override(id, 30, 0);
      for (int k = 1; k < 4; k++) override(id + k, 3 + k, (k == 1 + i % 3) ? 1 : 0);
      steps(12);
      queue_flush_all_naming(cycle, 3, id + 1 + i % 3);
      steps(60);
    end
    check_all_back("branches and faults");

    // Flush of all for one thread naming a marked branch of another
    foreign_flush_all(1, 0, 222, 0);
    foreign_flush_all(2, 3, 223, 0);
    foreign_flush_all(0, 1, 224, 0);
    foreign_flush_all(3, 2, 222, 1);
    check_all_back("flush of all naming another thread's branch");
  endtask

  // Thread y alone fills the ROB from row 0 after a reset, so its micro-op n sits at ROB tag n. Micro-op
  // position is a mispredicted branch and its oldest micro-op completes last. Thread x then gets a flush of
  // all whose evt_flush_rob names the branch, which must leave y alone: y commits up to the branch and is
  // held until its own flush by tag. With own_flush_all, y also gets a flush of all naming the branch
  // before its oldest micro-op completes, and nothing of y may commit.
  task automatic foreign_flush_all(int y, int x, int position, bit own_flush_all);
    int count;
    int first;
    int branch;
    int gone_before;
    int c0;

    directed_quiet();
    core_reset(urange(4, 6));
    steps(4);
    mp_delay_lo = 600;
    mp_delay_hi = 600;

    // Dispatch in bundles of four, no destinations
    count = position + 2;
    first = model.next_id;
    branch = first + position;
    gone_before = model.gone_cum[y];
    for (int n = 0; n < count; n += 4) begin
      sched_bundle_cycle.push_back(cycle);
      sched_bundle_tid.push_back(y);
      sched_bundle_lanes.push_back((count - n < 4) ? count - n : 4);
      sched_bundle_class.push_back(0);
    end
    override(first, 400, 0);
    for (int k = 1; k < count; k++) override(first + k, 4 + k % 3, (k == position) ? 1 : 0);
    c0 = cycle;
    while (sched_bundle_cycle.size() > 0 && cycle - c0 < 300) step();
    steps(40);
    if (sched_bundle_cycle.size() > 0 || model.rob_tag(branch % POOL) != position || model.u_cmp[first % POOL] >= 0) begin
      model.fail($sformatf("foreign flush setup: %0d bundles left, branch at ROB tag %0d, oldest completed at %0d",
                           sched_bundle_cycle.size(), model.rob_tag(branch % POOL), model.u_cmp[first % POOL]));
    end

    queue_flush_all_naming(cycle, x, branch);
    steps(10);
    if (own_flush_all) queue_flush_all_naming(cycle, y, branch);

    // The oldest completes about 400 cycles after dispatch and y's own flush comes about 600 after the branch
    while (cycle - c0 < 560) step();
    if (own_flush_all) begin
      if (model.gone_cum[y] != gone_before) begin
        model.fail($sformatf("thread %0d committed %0d micro-ops after its flush of all", y, model.gone_cum[y] - gone_before));
      end
    end else if (model.gone_cum[y] - gone_before != position + 1 || model.hold[y] != HOLD_MISPREDICT
                 || model.hold_id[y] != branch % POOL) begin
      model.fail($sformatf("thread %0d committed %0d micro-ops (%0d expected) and is in hold %0d after a flush of all for thread %0d",
                           y, model.gone_cum[y] - gone_before, position + 1, model.hold[y], x));
    end
    wait_quiet(4000);
  endtask

  // ROB rows, drain gating, one-row threads

  task automatic test_rob();
    int id;
    int id2;
    int c0;
    int r0;
    int first_ret;
    int last_ret;
    int total;
    $display("covers: case 3 and R10 (short groups until every ROB row is held, no dispatch without a row, then retire at four");
    $display("covers: per cycle), case 2 (late completions of squashed micro-ops while evt_flush_drained is low, rows recycled by");
    $display("covers: other threads), R8 (a one-row thread retiring in the cycle of an append and around it), full and empty ROB,");
    $display("covers: a full ROB completing on random ports with mispredictions, faults and flushes by tag in every row,");
    $display("covers: a mispredicted branch at every ROB slot, held until a late flush, and flushed by age at its completion");
    directed_quiet();

    // Short groups until every row is held, then the drain
    mix_int = 0;
    mix_fp = 0;
    mix_none = 1;
    mix_three = 0;
    dec_full = 0;
    dec_lanes_max = 1;
    dec_rate = 100;
    cmp_hold = 1;
    dec_on = 1;
    c0 = cycle;
    while (cycle - c0 < 3000 && model.stat_disp < 256) step();
    steps(60);
    total = 0;
    for (int t = 0; t < 4; t++) total += model.rows_held[t];
    if (total != ROB_ROWS || model.stat_disp != 256) begin
      model.fail($sformatf("ROB fill with one-micro-op groups stopped at %0d micro-ops and %0d rows", model.stat_disp, total));
    end
    dec_on = 0;
    steps(20);
    r0 = model.stat_ret;
    first_ret = -1;
    last_ret = -1;
    cmp_hold = 0;
    c0 = cycle;
    while (model.stat_ret - r0 < 256 && cycle - c0 < 2000) begin
      step();
      if (ret_valid != 0 && first_ret < 0) first_ret = cycle;
      if (ret_valid != 0) last_ret = cycle;
    end
    $display("FIGURE rob_drain_retire_per_cycle %0.3f", rate(model.stat_ret - r0, last_ret - first_ret + 1));
    if (rate(model.stat_ret - r0, last_ret - first_ret + 1) < 3.5) begin
      model.fail($sformatf("a full ROB of one-micro-op groups retired at %0.2f per cycle", rate(model.stat_ret - r0, last_ret - first_ret + 1)));
    end
    wait_quiet(4000);
    check_all_back("full ROB");

    // Squashed slots stay until the core says drained
    directed_quiet();
    send_now(0, 1, 0, id);
    override(id, 10, 0);
    for (int i = 0; i < 3; i++) begin
      send_now(0, 4, -1, id2);
      for (int k = 0; k < 4; k++) override(id2 + k, 300, 0);
    end
    steps(8);
    late_percent = 100;
    drain_extra = 150;
    queue_flush(cycle, 0, id, 0);
    dec_mask = 4'b1110;
    dec_rate = 100;
    latency = 3;
    mix_none = 50;
    dec_on = 1;
    steps(400);
    dec_on = 0;
    wait_quiet(4000);
    check_all_back("drain gating");

    // One full row retiring as the next group appends
    directed_quiet();
    mix_none = 50;
    for (int k = 0; k < 12; k++) begin
      send_now(0, 4, 0, id);
      for (int j = 0; j < 4; j++) override(id + j, 6, 0);
      steps(6 + k);
      send_now(0, (k % 2) ? 2 : 4, -1, id2);
      steps(40);
    end
    // One-micro-op groups with a short completion latency, so rows retire as new ones are appended
    for (int k = 0; k < 4; k++) begin
      directed_quiet();
      dec_mask = 4'(1 << k);
      dec_full = 0;
      dec_lanes_max = (k < 2) ? 1 : 2;
      dec_rate = 40 + 20 * k;
      latency = 1 + k;
      latency_jitter = k;
      mix_none = 40;
      dec_on = 1;
      steps(300);
      dec_on = 0;
      wait_quiet(2000);
    end
    directed_quiet();
    mix_none = 50;

    // Partial row, appending into the row being retired
    for (int k = 0; k < 12; k++) begin
      send_now(0, 2, 0, id);
      override(id, 6, 0);
      override(id + 1, 6, 0);
      steps(6 + k);
      send_now(0, 2, -1, id2);
      steps(40);
    end
    check_all_back("one-row thread");

    // Every row held, then completions on random ports with mispredictions, faults and flushes by tag
    for (int round = 0; round < 4; round++) begin
      directed_quiet();
      mix_int = 20;
      mix_fp = 20;
      mix_none = 60;
      mix_three = 0;
      dec_full = 0;
      dec_lanes_max = 1 + round % 2;
      dec_mask = 4'hF;
      dec_rate = 100;
      latency = 2 + round;
      latency_jitter = 40 + 10 * round;
      p_mispredict = 80;
      p_fault = 25;
      mp_delay_lo = 0;
      mp_delay_hi = 6;
      fault_delay_lo = 1;
      fault_delay_hi = 6;
      late_percent = 50;
      drain_extra = 10;
      cmp_hold = 1;
      dec_on = 1;
      c0 = cycle;
      total = 0;
      while (cycle - c0 < 1500 && total < ROB_ROWS) begin
        step();
        total = 0;
        for (int t = 0; t < 4; t++) total += model.rows_held[t];
      end
      dec_on = 0;
      $display("full ROB round %0d: %0d rows held at cycle %0d", round, total, cycle);
      steps(10);
      p_nuke = 30;
      cmp_hold = 0;
      steps(300);
      p_nuke = 0;
      wait_quiet(6000);
    end
    check_all_back("full ROB with exceptions");
    rob_sweep();
  endtask

  // One mispredicted branch per thread in a full ROB, at every slot of every row in turn. In the first
  // half its flush comes after the branch has retired, and the hold must keep the younger slots back. In
  // the second half the flush comes with the completion and squashes by age within the branch's row.
  task automatic rob_sweep();
    int first [4][16];
    int id;

    // Fill the partial tail rows first. Each thread's groups of four then start at slot 0.
    directed_quiet();
    for (int t = 0; t < 4; t++) begin
      if (model.next_slot[t] != 0) begin
        int lanes;
        lanes = 4 - model.next_slot[t];
        send_now(t, lanes, 0, id);
        for (int k = 0; k < lanes; k++) override(id + k, 2, 0);
      end
    end
    wait_quiet(2000);

    for (int f = 0; f < 128; f++) begin
      int row_index;
      int slot;
      row_index = (f % 64) / 4;
      slot = f % 4;
      directed_quiet();
      mix_int = 0;
      mix_fp = 0;
      mix_none = 1;
      mix_three = 0;
      mp_delay_lo = (f < 64) ? 200 : 0;
      mp_delay_hi = mp_delay_lo;
      cmp_hold = 1;
      for (int g = 0; g < 16; g++) begin
        for (int t = 0; t < 4; t++) begin
          send_now(t, 4, 0, first[t][g]);
          for (int k = 0; k < 4; k++) begin
            if (g == row_index && k == slot) override(first[t][g] + k, 2, 1);
            else override(first[t][g] + k, 2 + k, 0);
          end
        end
      end
      steps(8);
      cmp_hold = 0;
      wait_quiet(4000);
    end
    check_all_back("branch at every slot");
  endtask

  // Shares, caps, reservations, flush requests, disabled threads

  task automatic share_write(int r, int t, int res, int cap);
    cfg_write_reg(((r == RES_IQ) ? REG_IQ : (r == RES_INT) ? REG_INT : (r == RES_FP) ? REG_FP : REG_ROB) + t, (cap << 16) | res);
  endtask

  task automatic test_shares();
    int id;
    int c0;
    int d0;
    $display("covers: R5 (reservations that empty the pool, caps 0, 1 and 3, longest prefix), caps below current use,");
    $display("covers: reservations summing above a total, FP and integer caps on mixed groups, a ROB cap of one row,");
    $display("covers: R9 (flush request of an L2-missing thread at its cap with no group waiting, once per episode),");
    $display("covers: R7 (two threads disabled, throughput of the others), R6 (picks reported every cycle and at random)");
    directed_quiet();
    iq_hold = 1;
    cmp_hold = 1;

    // IQ reservations {30, 30, 2, 2} leave no pool
    share_write(RES_IQ, 0, 30, 64);
    share_write(RES_IQ, 1, 30, 64);
    share_write(RES_IQ, 2, 2, 64);
    share_write(RES_IQ, 3, 2, 64);
    cfg_wait_all();
    for (int t = 0; t < 4; t++) send_now(t, 4, 0, id);
    send_now(2, 4, 0, id);
    steps(30);
    restore_defaults();
    iq_hold = 0;
    cmp_hold = 0;
    wait_quiet(3000);

    // Caps 0, 1 and 3 with the default reservations
    iq_hold = 1;
    cmp_hold = 1;
    share_write(RES_IQ, 0, 4, 0);
    share_write(RES_IQ, 1, 4, 1);
    share_write(RES_IQ, 2, 4, 3);
    cfg_wait_all();
    for (int i = 0; i < 2; i++) begin
      for (int t = 0; t < 4; t++) send_now(t, 4, -1, id);
    end
    steps(30);
    iq_hold = 0;
    cmp_hold = 0;
    steps(200);
    share_write(RES_IQ, 0, 4, 64);
    cfg_wait_all();
    wait_quiet(3000);

    // A cap below current use stops the thread until its use falls under it
    iq_hold = 1;
    cmp_hold = 1;
    for (int i = 0; i < 3; i++) send_now(3, 4, 0, id);
    steps(10);
    share_write(RES_IQ, 3, 4, 5);
    cfg_wait_all();
    send_now(3, 4, 0, id);
    steps(20);
    iq_hold = 0;
    cmp_hold = 0;
    wait_quiet(3000);
    restore_defaults();

    // Integer reservations summing above the total, FP cap 0 and 1 on mixed groups, a ROB cap of one row
    cmp_hold = 1;
    for (int t = 0; t < 4; t++) share_write(RES_INT, t, 100, 128);
    share_write(RES_FP, 1, 8, 0);
    share_write(RES_FP, 2, 8, 1);
    share_write(RES_ROB, 3, 0, 1);
    cfg_wait_all();
    mix_int = 50;
    mix_fp = 50;
    mix_none = 0;
    mix_three = 0;
    dec_mask = 4'hF;
    dec_rate = 100;
    dec_on = 1;
    steps(200);
    dec_on = 0;
    cmp_hold = 0;
    steps(100);
    restore_defaults();
    wait_quiet(4000);
    check_all_back("caps and reservations");

    // Thread 1 at its IQ cap with an empty queue, then an L2 miss
    directed_quiet();
    check_flush_req_on = 1;
    iq_hold = 1;
    share_write(RES_IQ, 1, 4, 6);
    cfg_wait_all();
    send_now(1, 4, 0, id);
    send_now(1, 2, 0, id);
    steps(20);
    evt_l2_miss[1] = 1;
    steps(40);
    if (model.frq_count[1] != 1) model.fail($sformatf("R9: %0d flush requests for thread 1 in one miss episode", model.frq_count[1]));
    evt_l2_miss[1] = 0;
    steps(6);
    evt_l2_miss[1] = 1;
    steps(30);
    if (model.frq_count[1] != 2) model.fail($sformatf("R9: %0d flush requests for thread 1 after two episodes", model.frq_count[1]));
    evt_l2_miss[1] = 0;
    // A cap of 0 counts as exhausted
    share_write(RES_ROB, 2, 2, 0);
    cfg_wait_all();
    steps(4);
    evt_l2_miss[2] = 1;
    steps(20);
    if (model.frq_count[2] != 1) model.fail($sformatf("R9: %0d flush requests for thread 2 with a ROB cap of 0", model.frq_count[2]));
    evt_l2_miss[2] = 0;
    iq_hold = 0;
    restore_defaults();
    wait_quiet(3000);

    // Threads 2 and 3 disabled while 0 and 1 run full bundles
    directed_quiet();
    cfg_write_reg(REG_THREAD + 2, 32'h40);
    cfg_write_reg(REG_THREAD + 3, 32'h40);
    cfg_wait_all();
    dec_mask = 4'hF;
    dec_full = 1;
    dec_rate = 100;
    latency = 12;
    mix_int = 45;
    mix_fp = 45;
    mix_none = 10;
    dec_on = 1;
    steps(300);
    c0 = cycle;
    d0 = model.stat_disp;
    steps(1500);
    $display("FIGURE two_thread_dispatch_per_cycle %0.3f", rate(model.stat_disp - d0, cycle - c0));
    if (rate(model.stat_disp - d0, cycle - c0) < 3.8) begin
      model.fail($sformatf("R7: two enabled threads dispatch %0.2f per cycle", rate(model.stat_disp - d0, cycle - c0)));
    end
    rep_mode = 2;
    ev_rate = 30;
    steps(500);
    dec_on = 0;
    restore_defaults();
    check_all_back("disabled threads");
  endtask

  // Resets alone in mid-traffic, and register accesses across them

  task automatic test_reset();
    int limit;
    int step_size;
    $display("covers: core reset alone and register-port reset alone in mid-traffic, inputs ignored in reset, outputs 0 in reset,");
    $display("covers: 64 credits per thread in the first cycle, an access in the first cycle after each reset ends,");
    $display("covers: R4 (core reset at each phase of a register read and write, and an access right after), register-port");
    $display("covers: reset at each phase of an access, register writes during traffic");
    traffic_defaults();
    latency = 10;
    dec_on = 1;
    steps(300);

    // Core reset alone, with a register access and decode traffic right after
    for (int i = 0; i < 4; i++) begin
      random_register_traffic();
      steps(urange(100, 400));
      core_reset(urange(4, 8));
      sched_bundle_cycle.push_back(cycle);
      sched_bundle_tid.push_back(urange(0, 3));
      sched_bundle_lanes.push_back(urange(1, 4));
      sched_bundle_class.push_back(-1);
      cfg_read_reg(REG_IQ + urange(0, 3));
      rep_mode = 2;
      steps(urange(200, 400));
      rep_mode = 1;
      for (int a = 0; a < 8'h50; a++) begin
        if (model.reg_writable(a)) cfg_read_reg(a);
      end
      restore_defaults();
    end

    // Register-port reset alone, with accesses in flight
    for (int i = 0; i < 4; i++) begin
      random_register_traffic();
      steps(urange(0, 40));
      cfg_reset(urange(4, 6));
      cfg_read_reg(REG_ROB + urange(0, 3));
      for (int a = 0; a < 8'h50; a++) begin
        if (model.reg_writable(a)) cfg_read_reg(a);
      end
      steps(urange(100, 300));
      restore_defaults();
    end
    dec_on = 0;
    restore_defaults();

    // Core reset at each phase of a write and a read, then an access right after
    limit = (cfg_period_ns > period_ns) ? int'(8.0 * cfg_period_ns / period_ns) + 8 : 24;
    step_size = (limit > 40) ? 5 : 2;
    for (int k = 0; k < limit; k += step_size) begin
      for (int w = 0; w < 2; w++) begin
        int a;
        a = REG_INT + k % 4;
        if (w == 0) cfg_write_reg(a, (urange(1, 128) << 16) | urange(0, 20));
        else cfg_read_reg(a);
        while (!cfg_req) @(posedge clk);
        wait_cycles(k);
        core_reset(urange(4, 6));
        cfg_read_reg(a);
        cfg_write_reg(a, (urange(1, 128) << 16) | urange(0, 20));
        cfg_read_reg(a);
        cfg_wait_all();
      end
    end

    // Register-port reset at each phase of an access
    for (int k = 0; k < 6; k++) begin
      cfg_write_reg(REG_FP + k % 4, (urange(1, 128) << 16) | urange(0, 20));
      cfg_read_reg(REG_FP + (k + 1) % 4);
      while (!cfg_req) @(posedge cfg_clk);
      repeat (k) @(posedge cfg_clk);
      cfg_reset(urange(4, 5));
      cfg_read_reg(REG_FP + k % 4);
      for (int a = 0; a < 8'h50; a++) begin
        if (model.reg_writable(a) && k % 2 == 0) cfg_read_reg(a);
      end
      cfg_wait_all();
    end
    restore_defaults();
    check_all_back("resets");
    read_all_registers();
  endtask

  // Core reset as a register access is answered

  task automatic test_reset_ack();
    int answer;
    int serial;
    $display("covers: R4 (core reset in the cfg_clk cycle before cfg_ack rises for a write and a read, cfg_ack at the first");
    $display("covers: cfg_clk edge after rst_n falls with the read data from before the reset, the write undone), rst_n");
    $display("covers: falling with cfg_ack already up and one and two cycles before the answer (no cfg_ack in reset, the access");
    $display("covers: served once after it), short and long core resets, the next access answered within 8 cfg_clk cycles");
    directed_quiet();
    if (!cfg_nominal) begin
      model.fail("test reset_ack needs cfg_clk at four or more core clock periods");
      return;
    end

    // Usual answer time
    cfg_access(0, REG_ID, 0, MODE_NONE, 0);
    cfg_wait_all();
    answer = cfg_ack_edge_log[cfg_serial % 64] - cfg_req_edge_log[cfg_serial % 64];
    if (answer != cfg_answer_floor) model.fail($sformatf("a read of ID took %0d cfg_clk edges, expected %0d", answer, cfg_answer_floor));

    // rst_n falls lead cycles before the usual answer edge, after the answer for lead 0
    for (int write = 0; write < 2; write++) begin
      for (int lead = 0; lead < 4; lead++) begin
        for (int long_reset = 0; long_reset < 2; long_reset++) begin
          int a;
          int first_value;
          int second_value;
          int fall;
          int ack;
          int next_ack;
          int next_from;
          bit answered;
          a = REG_INT + lead;
          first_value = ((16 + 8 * lead + long_reset) << 16) | (3 + lead);
          second_value = ((40 + lead) << 16) | (10 + long_reset);
          answered = lead <= 1;
          cfg_write_reg(a, first_value);
          cfg_wait_all();

          // The access, and the next one right behind it
          if (write) cfg_write_reg(a, second_value);
          else cfg_access(0, a, 0, MODE_VALUE, answered ? first_value : model.reg_default(a));
          cfg_access(0, a, 0, MODE_VALUE, (write && !answered) ? second_value : model.reg_default(a));
          wait (cfg_req === 1'b1);
          serial = cfg_serial;
          while (cfg_edge < cfg_req_edge + answer - lead) begin
            @(posedge cfg_clk);
            #0.05;
          end
          core_reset(long_reset ? 48 : 4);
          fall = rst_fall_edge;
          cfg_wait_all();

          ack = cfg_ack_edge_log[serial % 64];
          next_ack = cfg_ack_edge_log[(serial + 1) % 64];
          next_from = cfg_req_edge_log[(serial + 1) % 64];
          if (rst_rise_edge > next_from) next_from = rst_rise_edge;
          $display("reset_ack: %s, rst_n low after edge %0d for %0d cycles, cfg_ack at edge %0d, next access answered in %0d edges",
                   write ? "write" : "read", fall - cfg_req_edge_log[serial % 64], long_reset ? 48 : 4, ack - cfg_req_edge_log[serial % 64],
                   next_ack - next_from);
          if (answered && ack != cfg_req_edge_log[serial % 64] + answer) begin
            model.fail($sformatf("cfg_ack for the %s rose at edge %0d, expected the first edge after rst_n fell (%0d)", write ? "write" : "read",
                                 ack - cfg_req_edge_log[serial % 64], answer));
          end
          if (!answered && ack <= fall + 1) begin
            model.fail($sformatf("cfg_ack for the %s rose at the first edge after rst_n fell, before its answer", write ? "write" : "read"));
          end
          if (next_ack < 0 || next_ack - next_from > 8) begin
            model.fail($sformatf("the access after the reset was answered %0d edges after cfg_req or rst_n rose", next_ack - next_from));
          end
        end
      end
    end
    restore_defaults();
  endtask

  // Register map

  task automatic test_regs();
    $display("covers: every register address (fields, truncation, read-only and unmapped addresses, ID), back-to-back");
    $display("covers: accesses, the four-phase port at the clock ratio of this run, register writes during traffic");
    directed_quiet();
    read_all_registers();
    for (int a = 0; a < 256; a++) begin
      if ((a & 8'h0F) >= 4 && a != REG_ID && a % 11 != 0) continue;
      cfg_write_reg(a, int'(rand32()));
      cfg_read_reg(a);
      if (a % 16 == 15) cfg_wait_all();
    end
    cfg_wait_all();
    for (int a = 0; a < 8'h50; a++) begin
      if (model.reg_writable(a)) begin
        cfg_write_reg(a, -1);
        cfg_read_reg(a);
        cfg_write_reg(a, 0);
        cfg_read_reg(a);
      end
    end
    restore_defaults();
    traffic_defaults();
    dec_on = 1;
    for (int i = 0; i < 3; i++) begin
      random_register_traffic();
      steps(300);
      restore_defaults();
    end
    dec_on = 0;
    check_all_back("registers");
    read_all_registers();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "flush": test_flush();
      "branch": test_branch();
      "rob": test_rob();
      "reset_ack": test_reset_ack();
      "shares": test_shares();
      "reset": begin
        test_reset();
        // Answer-edge cases, defined at the nominal clock ratio only
        if (cfg_nominal) test_reset_ack();
      end
      "regs": test_regs();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Watchdog
  initial begin
    real limit_ns;
    limit_ns = 2.0e6;
    void'($value$plusargs("timeout_ns=%f", limit_ns));
    #(limit_ns);
    if (!finished) begin
      model.fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  always @(posedge clk) begin
    if (!finished && !model.in_reset && cycles_since_progress > 3000 && work_left()) begin
      model.fail("watchdog: no ren_ or ret_ activity for 3000 cycles with work outstanding");
      finish_run();
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    max_errors = 5;
    void'($value$plusargs("max_errors=%d", max_errors));
    trace_from = 0;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    cfg_trace = $test$plusargs("cfg_trace");
    reset_edges = 3;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    aux_state = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed) * 64'h9E37_79B9_7F4A_7C15;
    model = new(PREGS);
    cfg_read_value = 0;
    // Each phase is answered within 8 cfg_clk cycles at the nominal clock ratio, and an answer takes
    // 5 edges there. With a faster cfg_clk neither figure holds, and looser ones stand in.
    cfg_nominal = cfg_period_ns >= 4.0 * period_ns;
    cfg_answer_limit = cfg_nominal ? 8 : 40;
    cfg_answer_floor = cfg_nominal ? 5 : 2;
    model.max_errors = max_errors;
    model.verbose = $test$plusargs("verbose");
    model.event_slack = $test$plusargs("event_slack");
    finished = 0;
    clk_started = 0;
    cfg_clk_started = 0;
    cycle = 0;
    cfg_cycle = 0;
    traffic_defaults();
    ev_rate = 0;
    latency_arg = 26;
    latency = latency_arg;
    dec_on = 0;
    dec_rr = 0;
    cycles_since_progress = 0;
    cfg_reads_checked = 0;
    last_bundle_cycle = -1;
    last_bundle_id = -1;
    core_assert_req = 0;
    core_release_req = 0;
    cfg_assert_req = 0;
    cfg_release_req = 0;
    cfg_core_reset_seen = 0;
    cfg_after_reset = 0;
    cfg_start_ns = 0.0;
    core_out_ns = 0.0;
    rst_fall_edge = -1000;
    rst_rise_edge = 0;
    rst_fall_new = 0;
    cfg_release_edge = 0;
    cfg_reset_hit = 0;
    cfg_pending_at_fall = 0;
    cfg_late = 0;
    cfg_serial = 0;
    longest_answer = 0;
    longest_answer_core_reset = 0;
    longest_answer_port_reset = 0;
    longest_drop = 0;
    answers_at_fall = 0;
    for (int t = 0; t < 4; t++) pc_next[t] = 0;
    cq_head = 0;
    cq_tail = 0;
    reset_neighbours();
    // Both resets fall 50 ps after time 0. The synchronizers then see an edge and clear whatever
    // state the flops power up in.
    rst_n = 1;
    cfg_rst_n = 1;
    #0.05;
    rst_n = 0;
    cfg_rst_n = 0;
    rst_fall_cycle = -1;
    rst_fall_ns = 0.0;
    core_first = 32'h3fff_ffff;
    cfg_fall_cycle = -1;
    cfg_first = 32'h3fff_ffff;
    cfg_state = CFG_IDLE;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_req_prev = 0;
    cfg_ack_prev = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    drive_reset_garbage();
    $display("kdu_tb: test %s, seed %0d, clk %0.3f ns, cfg_clk %0.3f ns", test_name, seed, period_ns, cfg_period_ns);

    // Both resets released from power-up
    repeat (4) @(posedge clk);
    repeat (2) @(posedge cfg_clk);
    cfg_release_req = 1;
    core_release_req = 1;
    @(posedge clk);
    while (cycle <= core_first || cfg_cycle < cfg_first) @(posedge clk);

    // Size of the block
    cfg_access(0, REG_ID, 0, MODE_NONE, 0);
    cfg_wait_all();
    if (cfg_read_value[31:16] != 16'h4B44 || $clog2(cfg_read_value[8:0]) != TAG_W) begin
      model.fail($sformatf("ID register reads %h: the bench is built for %0d-bit tags", cfg_read_value, TAG_W));
      finish_run();
    end
    model.set_pregs(cfg_read_value[8:0]);
    if (!$value$plusargs("latency=%d", latency_arg)) latency_arg = model.pregs / 4 - 42;
    latency = latency_arg;
    $display("kdu_tb: PREGS %0d, completion latency %0d", model.pregs, latency_arg);

    run_test();
    finish_run();
  end

endmodule
