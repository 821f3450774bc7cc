// Dispatch pipeline. D0 takes the longest prefix of each thread's next four micro-ops that
// its registered headroom allows, picks one thread round robin, pops tags and ROB slots and
// sends the bank read addresses. D1 captures the bank data and D2 loads the ren_ registers.
// A flush kills the thread's groups still in the pipeline. They keep their ROB slots and
// are written to the ROB with old tag 0 at the same edge as any other group, two cycles
// after the ren_ cycle they would have had, so retire drains them.
module kdu_dispatch
  import kdu_pkg::*;
#(
  parameter int PREGS = 256,
  localparam int TAG_W = $clog2(PREGS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Queue
  input  logic [THREADS*3-1:0]        summary_count,
  input  logic [THREADS*8-1:0]        summary_class,
  input  logic [THREADS*2-1:0]        head_slot,
  input  logic [LANES*UOP_W-1:0]      bank_data,

  // Headroom per thread, 0 to 4
  input  logic [THREADS*3-1:0]        room_iq,
  input  logic [THREADS*3-1:0]        room_int,
  input  logic [THREADS*3-1:0]        room_fp,
  input  logic [THREADS*3-1:0]        room_row,
  input  logic [THREADS-1:0]          thread_enable,

  // Back end state, valid in D0
  input  logic [THREADS*3-1:0]        rob_tail_free,
  input  logic [THREADS*LANES*ROB_TAG_W-1:0] rob_next_tag,
  input  logic [ROW_W:0]              rob_rows_free,
  input  logic [LANES*TAG_W-1:0]      fl_int_tag,
  input  logic [LANES*TAG_W-1:0]      fl_fp_tag,
  input  logic [8:0]                  fl_int_count,
  input  logic [8:0]                  fl_fp_count,

  // Flush and old tags from the input registers
  input  logic                        flush_valid,
  input  logic [TID_W-1:0]            flush_tid,
  input  logic [LANES*TAG_W-1:0]      old_tag,

  // D0 allocation
  output logic                        alloc_valid,
  output logic [TID_W-1:0]            alloc_tid,
  output logic [2:0]                  alloc_count,
  output logic [2:0]                  alloc_int_pop,
  output logic [2:0]                  alloc_fp_pop,

  // Per-thread candidates and the pick, for the headroom update
  output logic [THREADS-1:0]          pick,
  output logic [THREADS*3-1:0]        take_count,
  output logic [THREADS*3-1:0]        take_int,
  output logic [THREADS*3-1:0]        take_fp,
  output logic [THREADS-1:0]          take_row,

  // Group after D0, for the thread selector
  output logic                        group_valid,
  output logic [TID_W-1:0]            group_tid,
  output logic [2:0]                  group_count,

  // Issue-queue entries given back by killed groups
  output logic                        kill_valid,
  output logic [TID_W-1:0]            kill_tid,
  output logic [3:0]                  kill_count,

  // Rename/map
  output logic [LANES-1:0]            ren_valid,
  output logic [TID_W-1:0]            ren_tid,
  output logic [LANES*UOP_W-1:0]      ren_uop,
  output logic [LANES*TAG_W-1:0]      ren_tag,
  output logic [LANES*ROB_TAG_W-1:0]  ren_rob,

  // ROB write
  output logic                        rob_wr_valid,
  output logic [LANES-1:0]            rob_wr_lane_valid,
  output logic [LANES*ROB_TAG_W-1:0]  rob_wr_rob,
  output logic [LANES*64-1:0]         rob_wr_word
);

  // Physical tag limits, shared by all threads
  logic [2:0] int_free;
  logic [2:0] fp_free;
  logic       row_free;

  assign int_free = (fl_int_count > 9'd4) ? 3'd4 : fl_int_count[2:0];
  assign fp_free = (fl_fp_count > 9'd4) ? 3'd4 : fl_fp_count[2:0];
  assign row_free = rob_rows_free != '0;

  // Longest passing prefix per thread
  logic [THREADS-1:0] ready;
  logic [LANES*TAG_W-1:0] lane_tag [THREADS];

  for (genvar thread = 0; thread < THREADS; thread++) begin : gen_prefix
    logic [2:0] available;
    logic [2:0] tail_free;
    logic [2:0] int_upto [LANES+1];
    logic [2:0] fp_upto [LANES+1];
    logic [LANES:1] passes;
    logic [2:0] take;
    logic       row_room;

    assign available = summary_count[thread*3 +: 3];
    assign tail_free = rob_tail_free[thread*3 +: 3];
    assign row_room = room_row[thread*3 +: 3] != 3'd0 && row_free;

    always_comb begin
      int_upto[0] = 3'd0;
      fp_upto[0] = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [1:0] lane_class;
        lane_class = summary_class[thread*8 + lane*2 +: 2];
        int_upto[lane+1] = int_upto[lane] + 3'(lane_class == CLASS_INT);
        fp_upto[lane+1] = fp_upto[lane] + 3'(lane_class == CLASS_FP);
      end
    end

    always_comb begin
      for (int size = 1; size <= LANES; size++) begin
        passes[size] = 3'(size) <= available
                    && 3'(size) <= room_iq[thread*3 +: 3]
                    && int_upto[size] <= room_int[thread*3 +: 3]
                    && int_upto[size] <= int_free
                    && fp_upto[size] <= room_fp[thread*3 +: 3]
                    && fp_upto[size] <= fp_free
                    && (3'(size) <= tail_free || row_room);
      end
      if (passes[4]) begin
        take = 3'd4;
      end else if (passes[3]) begin
        take = 3'd3;
      end else if (passes[2]) begin
        take = 3'd2;
      end else begin
        take = {2'b00, passes[1]};
      end
    end

    assign ready[thread] = passes[1] && thread_enable[thread]
                        && !(flush_valid && flush_tid == TID_W'(thread));
    assign take_count[thread*3 +: 3] = take;
    assign take_int[thread*3 +: 3] = int_upto[take];
    assign take_fp[thread*3 +: 3] = fp_upto[take];
    assign take_row[thread] = take > tail_free;

    // New tags in lane order, from registers only
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [1:0] lane_class;
        lane_class = summary_class[thread*8 + lane*2 +: 2];
        lane_tag[thread][lane*TAG_W +: TAG_W] = '0;
        if (lane_class == CLASS_INT) begin
          lane_tag[thread][lane*TAG_W +: TAG_W] = fl_int_tag[int_upto[lane][1:0]*TAG_W +: TAG_W];
        end
        if (lane_class == CLASS_FP) begin
          lane_tag[thread][lane*TAG_W +: TAG_W] = fl_fp_tag[fp_upto[lane][1:0]*TAG_W +: TAG_W];
        end
      end
    end
  end

  // Round robin from the thread after the last one dispatched
  logic [TID_W-1:0] last_tid;

  always_comb begin
    pick = '0;
    for (int step = 3; step >= 0; step--) begin
      logic [TID_W-1:0] candidate;
      candidate = last_tid + TID_W'(step + 1);
      if (ready[candidate]) begin
        pick = '0;
        pick[candidate] = 1'b1;
      end
    end
  end

  always_comb begin
    alloc_valid = |pick;
    alloc_tid = '0;
    alloc_count = '0;
    alloc_int_pop = '0;
    alloc_fp_pop = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (pick[thread]) begin
        alloc_tid = TID_W'(thread);
        alloc_count = take_count[thread*3 +: 3];
        alloc_int_pop = take_int[thread*3 +: 3];
        alloc_fp_pop = take_fp[thread*3 +: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_tid <= TID_W'(THREADS - 1);
    end else if (alloc_valid) begin
      last_tid <= alloc_tid;
    end
  end

  // Group fields chosen in D0
  logic [LANES-1:0]           d0_lane_valid;
  logic [7:0]                 d0_class;
  logic [LANES*TAG_W-1:0]     d0_tag;
  logic [LANES*ROB_TAG_W-1:0] d0_rob;
  logic [1:0]                 d0_slot;

  always_comb begin
    d0_class = '0;
    d0_tag = '0;
    d0_rob = '0;
    d0_slot = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (pick[thread]) begin
        d0_class = summary_class[thread*8 +: 8];
        d0_tag = lane_tag[thread];
        d0_rob = rob_next_tag[thread*LANES*ROB_TAG_W +: LANES*ROB_TAG_W];
        d0_slot = head_slot[thread*2 +: 2];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      d0_lane_valid[lane] = 3'(lane) < alloc_count;
    end
  end

  // Kill checks against the flush in the input register
  logic                       a_valid;
  logic [TID_W-1:0]           a_tid;
  logic [2:0]                 a_count;
  logic [LANES-1:0]           a_lane_valid;
  logic [7:0]                 a_class;
  logic [LANES*TAG_W-1:0]     a_tag;
  logic [LANES*ROB_TAG_W-1:0] a_rob;
  logic [1:0]                 a_slot;

  logic                       b_valid;
  logic                       b_killed;
  logic [TID_W-1:0]           b_tid;
  logic [LANES-1:0]           b_lane_valid;
  logic [7:0]                 b_class;
  logic [LANES*TAG_W-1:0]     b_tag;
  logic [LANES*ROB_TAG_W-1:0] b_rob;
  logic [1:0]                 b_slot;
  logic [LANES*UOP_W-1:0]     b_data;

  logic                       r_valid;
  logic                       r_killed;
  logic [LANES-1:0]           r_lane_valid;
  logic [7:0]                 r_class;

  logic a_kill;
  logic b_kill;
  logic r_kill;

  assign a_kill = flush_valid && a_valid && a_tid == flush_tid;
  assign b_kill = flush_valid && b_valid && !b_killed && b_tid == flush_tid;
  assign r_kill = flush_valid && r_valid && !r_killed && ren_tid == flush_tid;

  function automatic logic [2:0] lane_total(input logic [LANES-1:0] lane_valid);
    lane_total = 3'(lane_valid[0]) + 3'(lane_valid[1]) + 3'(lane_valid[2]) + 3'(lane_valid[3]);
  endfunction

  assign kill_valid = a_kill || b_kill || r_kill;
  assign kill_tid = flush_tid;
  assign kill_count = (a_kill ? 4'(a_count) : 4'd0)
                    + (b_kill ? 4'(lane_total(b_lane_valid)) : 4'd0)
                    + (r_kill ? 4'(lane_total(r_lane_valid)) : 4'd0);

  assign group_valid = a_valid;
  assign group_tid = a_tid;
  assign group_count = a_count;

  // Stage A: allocation, bank read in flight
  logic a_clk;

  kdu_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (alloc_valid),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= alloc_valid;
    end
  end

  always_ff @(posedge a_clk) begin
    a_tid <= alloc_tid;
    a_count <= alloc_count;
    a_lane_valid <= d0_lane_valid;
    a_class <= d0_class;
    a_tag <= d0_tag;
    a_rob <= d0_rob;
    a_slot <= d0_slot;
  end

  // Stage D1: bank data captured
  logic b_clk;

  kdu_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_killed <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_killed <= a_kill;
    end
  end

  always_ff @(posedge b_clk) begin
    b_tid <= a_tid;
    b_lane_valid <= a_lane_valid;
    b_class <= a_class;
    b_tag <= a_tag;
    b_rob <= a_rob;
    b_slot <= a_slot;
    b_data <= bank_data;
  end

  // Stage D2: rename/map outputs, lane k from bank (head + k) mod 4
  logic [LANES*UOP_W-1:0] b_lanes;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] bank;
      bank = b_slot + 2'(lane);
      b_lanes[lane*UOP_W +: UOP_W] = b_data[bank*UOP_W +: UOP_W];
    end
  end

  logic r_clk;

  kdu_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (b_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_killed <= 1'b0;
      ren_valid <= '0;
    end else begin
      r_valid <= b_valid;
      r_killed <= b_killed || b_kill;
      ren_valid <= (b_valid && !b_killed && !b_kill) ? b_lane_valid : '0;
    end
  end

  always_ff @(posedge r_clk) begin
    if (!rst_n) begin
      ren_tid <= '0;
      ren_uop <= '0;
      ren_tag <= '0;
      ren_rob <= '0;
      r_lane_valid <= '0;
      r_class <= '0;
    end else begin
      ren_tid <= b_tid;
      ren_uop <= b_lanes;
      ren_tag <= b_tag;
      ren_rob <= b_rob;
      r_lane_valid <= b_lane_valid;
      r_class <= b_class;
    end
  end

  // ROB word without the old tag
  logic [LANES*32-1:0] r_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      r_word[lane*32 +: 32] = {
        ren_uop[lane*UOP_W+UOP_PC_LO +: UOP_PC_HI-UOP_PC_LO+1],
        r_class[lane*2 +: 2],
        ren_uop[lane*UOP_W+UOP_ARCH_LO +: UOP_ARCH_HI-UOP_ARCH_LO+1],
        WORD_TAG_W'(ren_tag[lane*TAG_W +: TAG_W])
      };
    end
  end

  // Write stages: old tags come back one cycle after ren_valid and are captured one edge later
  logic                       w1_valid;
  logic                       w1_killed;
  logic [LANES-1:0]           w1_lane_valid;
  logic [7:0]                 w1_class;
  logic [LANES*ROB_TAG_W-1:0] w1_rob;
  logic [LANES*32-1:0]        w1_word;

  logic                       w2_killed;
  logic [7:0]                 w2_class;
  logic [LANES*32-1:0]        w2_word;

  logic w1_clk;
  logic w2_clk;

  kdu_clock_gate u_w1_gate (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gated_clk   (w1_clk)
  );

  kdu_clock_gate u_w2_gate (
    .clk         (clk),
    .enable      (w1_valid),
    .test_enable (scan_en),
    .gated_clk   (w2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
      rob_wr_valid <= 1'b0;
    end else begin
      w1_valid <= r_valid;
      rob_wr_valid <= w1_valid;
    end
  end

  always_ff @(posedge w1_clk) begin
    w1_killed <= r_killed || r_kill;
    w1_lane_valid <= r_lane_valid;
    w1_class <= r_class;
    w1_rob <= ren_rob;
    w1_word <= r_word;
  end

  always_ff @(posedge w2_clk) begin
    w2_killed <= w1_killed;
    rob_wr_lane_valid <= w1_lane_valid;
    w2_class <= w1_class;
    rob_wr_rob <= w1_rob;
    w2_word <= w1_word;
  end

  // Killed groups and lanes without a destination are written with old tag 0
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [WORD_TAG_W-1:0] old;
      old = WORD_TAG_W'(old_tag[lane*TAG_W +: TAG_W]);
      if (w2_killed || w2_class[lane*2 +: 2] == CLASS_NONE) begin
        old = '0;
      end
      rob_wr_word[lane*64 +: 64] = {23'd0, w2_word[lane*32 +: 32], old};
    end
  end

endmodule
