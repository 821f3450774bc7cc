// Resource accounting for issue-queue entries, integer tags, FP tags and ROB rows. Each
// thread's use is counted exactly, and a two-stage pipeline turns the counts into the
// headroom terms of the share check (cap gap, reservation gap plus free pool, physical
// room). Those terms are two cycles old, so the three allocations made since then are
// taken off again before the result is registered for D0, the last of them late in the
// cycle from the D0 decision. Allocations are thus seen by the next decision, and a
// release registered in cycle x by the decision of cycle x + 3.
module kdu_share
  import kdu_pkg::*;
#(
  parameter int PREGS = 256
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Configuration
  input  logic [THREADS*7-1:0]   iq_reserve,
  input  logic [THREADS*7-1:0]   iq_cap,
  input  logic [THREADS*9-1:0]   int_reserve,
  input  logic [THREADS*9-1:0]   int_cap,
  input  logic [THREADS*9-1:0]   fp_reserve,
  input  logic [THREADS*9-1:0]   fp_cap,
  input  logic [THREADS*7-1:0]   row_reserve,
  input  logic [THREADS*7-1:0]   row_cap,

  // D0 decision
  input  logic [THREADS-1:0]     pick,
  input  logic [THREADS*3-1:0]   take_count,
  input  logic [THREADS*3-1:0]   take_int,
  input  logic [THREADS*3-1:0]   take_fp,
  input  logic [THREADS-1:0]     take_row,

  // Releases
  input  logic [THREADS*4-1:0]   iq_credit,
  input  logic                   kill_valid,
  input  logic [TID_W-1:0]       kill_tid,
  input  logic [3:0]             kill_count,
  input  logic                   ret_event_valid,
  input  logic [TID_W-1:0]       ret_event_tid,
  input  logic [2:0]             ret_event_int_free,
  input  logic [2:0]             ret_event_fp_free,
  input  logic [THREADS-1:0]     row_release,

  input  logic [THREADS-1:0]     l2_miss,

  // Headroom for D0, 0 to 4
  output logic [THREADS*3-1:0]   room_iq,
  output logic [THREADS*3-1:0]   room_int,
  output logic [THREADS*3-1:0]   room_fp,
  output logic [THREADS*3-1:0]   room_row,

  output logic [THREADS-1:0]     flush_req,

  // Use counts for the read-only registers
  output logic [THREADS*7-1:0]   iq_use,
  output logic [THREADS*9-1:0]   int_use,
  output logic [THREADS*9-1:0]   fp_use,
  output logic [THREADS*7-1:0]   row_use
);

  localparam int RES = 4;
  localparam int IQ = 0;
  localparam int INT = 1;
  localparam int FP = 2;
  localparam int ROW = 3;
  localparam int TAGS = PREGS - 128;

  // Headroom terms saturate at 31, enough to take off three allocations of four exactly
  localparam logic [4:0] TERM_MAX = 5'd31;

  function automatic logic [4:0] saturate(input logic signed [11:0] value);
    if (value < 0) begin
      saturate = 5'd0;
    end else if (value > 12'sd31) begin
      saturate = TERM_MAX;
    end else begin
      saturate = value[4:0];
    end
  endfunction

  function automatic logic [4:0] less(input logic [4:0] value, input logic [2:0] amount);
    less = (value > 5'(amount)) ? value - 5'(amount) : 5'd0;
  endfunction

  // Configuration and totals by resource
  logic [8:0] reserve [RES][THREADS];
  logic [8:0] cap [RES][THREADS];
  logic [8:0] total [RES];

  assign total[IQ] = 9'(IQ_ENTRIES);
  assign total[INT] = 9'(TAGS);
  assign total[FP] = 9'(TAGS);
  assign total[ROW] = 9'(ROB_ROWS);

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      reserve[IQ][thread] = 9'(iq_reserve[thread*7 +: 7]);
      cap[IQ][thread] = 9'(iq_cap[thread*7 +: 7]);
      reserve[INT][thread] = int_reserve[thread*9 +: 9];
      cap[INT][thread] = int_cap[thread*9 +: 9];
      reserve[FP][thread] = fp_reserve[thread*9 +: 9];
      cap[FP][thread] = fp_cap[thread*9 +: 9];
      reserve[ROW][thread] = 9'(row_reserve[thread*7 +: 7]);
      cap[ROW][thread] = 9'(row_cap[thread*7 +: 7]);
    end
  end

  // Amounts of this cycle's allocation and releases
  logic [2:0] take [RES][THREADS];
  logic [4:0] release_amount [RES][THREADS];
  logic [2:0] issued;

  always_comb begin
    issued = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      take[IQ][thread] = take_count[thread*3 +: 3];
      take[INT][thread] = take_int[thread*3 +: 3];
      take[FP][thread] = take_fp[thread*3 +: 3];
      take[ROW][thread] = {2'b00, take_row[thread]};
      if (pick[thread]) begin
        issued = take_count[thread*3 +: 3];
      end

      release_amount[IQ][thread] = 5'(iq_credit[thread*4 +: 4]);
      if (kill_valid && kill_tid == TID_W'(thread)) begin
        release_amount[IQ][thread] = release_amount[IQ][thread] + 5'(kill_count);
      end
      release_amount[INT][thread] = '0;
      release_amount[FP][thread] = '0;
      if (ret_event_valid && ret_event_tid == TID_W'(thread)) begin
        release_amount[INT][thread] = 5'(ret_event_int_free);
        release_amount[FP][thread] = 5'(ret_event_fp_free);
      end
      release_amount[ROW][thread] = 5'(row_release[thread]);
    end
  end

  // Use counters
  logic [8:0] use_count [RES][THREADS];
  logic       count_clk;

  kdu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((|pick) || (|iq_credit) || kill_valid || ret_event_valid || (|row_release) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int resource = 0; resource < RES; resource++) begin
      for (int thread = 0; thread < THREADS; thread++) begin
        if (!rst_n) begin
          use_count[resource][thread] <= '0;
        end else begin
          use_count[resource][thread] <= use_count[resource][thread]
                                       - 9'(release_amount[resource][thread])
                                       + (pick[thread] ? 9'(take[resource][thread]) : 9'd0);
        end
      end
    end
  end

  for (genvar thread = 0; thread < THREADS; thread++) begin : gen_use
    assign iq_use[thread*7 +: 7] = use_count[IQ][thread][6:0];
    assign int_use[thread*9 +: 9] = use_count[INT][thread];
    assign fp_use[thread*9 +: 9] = use_count[FP][thread];
    assign row_use[thread*7 +: 7] = use_count[ROW][thread][6:0];
  end

  // Stage 1: gaps to reservation and cap, pool base. This cycle's releases are taken
  // here already, so they reach D0 one cycle sooner than through the counters.
  logic [8:0]  over_1 [RES][THREADS];
  logic [4:0]  under_1 [RES][THREADS];
  logic [4:0]  cap_room_1 [RES][THREADS];
  logic [9:0]  pool_base_1 [RES];
  logic [8:0]  iq_sum_1;
  logic [8:0]  released [RES][THREADS];

  always_comb begin
    for (int resource = 0; resource < RES; resource++) begin
      for (int thread = 0; thread < THREADS; thread++) begin
        released[resource][thread] = use_count[resource][thread] - 9'(release_amount[resource][thread]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int resource = 0; resource < RES; resource++) begin
      logic signed [11:0] reserved;
      reserved = '0;
      for (int thread = 0; thread < THREADS; thread++) begin
        logic signed [11:0] excess;
        excess = 12'(released[resource][thread]) - 12'(reserve[resource][thread]);
        over_1[resource][thread] <= (excess > 0) ? excess[8:0] : 9'd0;
        under_1[resource][thread] <= saturate(-excess);
        cap_room_1[resource][thread] <= saturate(12'(cap[resource][thread]) - 12'(released[resource][thread]));
        reserved = reserved + 12'(reserve[resource][thread]);
      end
      pool_base_1[resource] <= (reserved < 12'(total[resource])) ? 10'(12'(total[resource]) - reserved) : 10'd0;
    end
    iq_sum_1 <= released[IQ][0] + released[IQ][1] + released[IQ][2] + released[IQ][3];
  end

  // Allocation of the last cycle
  logic [THREADS-1:0] pick_1;
  logic [2:0]         amount_1 [RES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_1 <= '0;
    end else begin
      pick_1 <= pick;
    end
  end

  always_ff @(posedge clk) begin
    for (int resource = 0; resource < RES; resource++) begin
      amount_1[resource] <= '0;
      for (int thread = 0; thread < THREADS; thread++) begin
        if (pick[thread]) begin
          amount_1[resource] <= take[resource][thread];
        end
      end
    end
  end

  // An allocation comes off the thread's own reservation gap first, and only the part above
  // it comes off the shared pool. The pool term is clamped at zero, so a thread inside its
  // reservation is never blocked by the other threads.
  function automatic logic [2:0] above_gap(input logic [2:0] amount, input logic [4:0] gap);
    above_gap = 3'(less(5'(amount), (gap > 5'd4) ? 3'd4 : gap[2:0]));
  endfunction

  function automatic logic [2:0] limit_four(input logic [5:0] value);
    limit_four = (value > 6'd4) ? 3'd4 : value[2:0];
  endfunction

  // Stage 2: free pool, reservation gaps, cap gaps and physical issue-queue room, less the
  // allocation made while stage 1 was computed
  logic [4:0]  pool_2 [RES];
  logic [4:0]  under_2 [RES][THREADS];
  logic [4:0]  cap_room_2 [RES][THREADS];
  logic [4:0]  iq_room_2;

  always_ff @(posedge clk) begin
    for (int resource = 0; resource < RES; resource++) begin
      logic signed [11:0] pool;
      logic [2:0] spill;
      pool = 12'(pool_base_1[resource]);
      spill = '0;
      for (int thread = 0; thread < THREADS; thread++) begin
        pool = pool - 12'(over_1[resource][thread]);
        if (pick_1[thread]) begin
          spill = above_gap(amount_1[resource], under_1[resource][thread]);
        end
      end
      pool_2[resource] <= saturate(pool - 12'(spill));
      for (int thread = 0; thread < THREADS; thread++) begin
        if (pick_1[thread]) begin
          under_2[resource][thread] <= less(under_1[resource][thread], amount_1[resource]);
          cap_room_2[resource][thread] <= less(cap_room_1[resource][thread], amount_1[resource]);
        end else begin
          under_2[resource][thread] <= under_1[resource][thread];
          cap_room_2[resource][thread] <= cap_room_1[resource][thread];
        end
      end
    end
    iq_room_2 <= saturate(12'(IQ_ENTRIES) - 12'(iq_sum_1) - 12'(amount_1[IQ]));
  end

  // Allocation of the last cycle, from registers
  logic [4:0] pool_3 [RES];
  logic [4:0] under_3 [RES][THREADS];
  logic [4:0] cap_room_3 [RES][THREADS];
  logic [4:0] iq_room_3;

  always_comb begin
    for (int resource = 0; resource < RES; resource++) begin
      logic [2:0] spill;
      spill = '0;
      for (int thread = 0; thread < THREADS; thread++) begin
        if (pick_1[thread]) begin
          spill = above_gap(amount_1[resource], under_2[resource][thread]);
        end
      end
      pool_3[resource] = less(pool_2[resource], spill);
      for (int thread = 0; thread < THREADS; thread++) begin
        if (pick_1[thread]) begin
          under_3[resource][thread] = less(under_2[resource][thread], amount_1[resource]);
          cap_room_3[resource][thread] = less(cap_room_2[resource][thread], amount_1[resource]);
        end else begin
          under_3[resource][thread] = under_2[resource][thread];
          cap_room_3[resource][thread] = cap_room_2[resource][thread];
        end
      end
    end
    iq_room_3 = less(iq_room_2, amount_1[IQ]);
  end

  // Pool room for every amount that this cycle's allocation can take. The picked thread
  // loses its whole take from gap plus pool, and every other thread loses the spill from
  // the pool alone. Both are ready before the decision, which then only selects.
  logic [2:0] own_room [RES][THREADS][LANES+1];
  logic [2:0] other_room [RES][THREADS][LANES+1];

  always_comb begin
    for (int resource = 0; resource < RES; resource++) begin
      for (int thread = 0; thread < THREADS; thread++) begin
        for (int amount = 0; amount <= LANES; amount++) begin
          logic [5:0] together;
          logic [5:0] left;
          together = 6'(pool_3[resource]) + 6'(under_3[resource][thread]);
          left = 6'(less(pool_3[resource], 3'(amount))) + 6'(under_3[resource][thread]);
          own_room[resource][thread][amount] = limit_four((together > 6'(amount)) ? together - 6'(amount) : 6'd0);
          other_room[resource][thread][amount] = limit_four(left);
        end
      end
    end
  end

  // This cycle's allocation, late, then the headroom registers
  logic [2:0] room_next [RES][THREADS];
  logic [2:0] room_q [RES][THREADS];

  always_comb begin
    for (int resource = 0; resource < RES; resource++) begin
      logic [2:0] spill;
      spill = '0;
      for (int thread = 0; thread < THREADS; thread++) begin
        if (pick[thread]) begin
          spill = above_gap(take[resource][thread], under_3[resource][thread]);
        end
      end
      for (int thread = 0; thread < THREADS; thread++) begin
        logic [2:0] pool_room;
        logic [4:0] cap_room;
        logic [4:0] room;
        if (pick[thread]) begin
          pool_room = own_room[resource][thread][take[resource][thread]];
          cap_room = less(cap_room_3[resource][thread], take[resource][thread]);
        end else begin
          pool_room = other_room[resource][thread][spill];
          cap_room = cap_room_3[resource][thread];
        end
        room = (5'(pool_room) < cap_room) ? 5'(pool_room) : cap_room;
        if (resource == IQ) begin
          logic [4:0] iq_room;
          iq_room = less(iq_room_3, issued);
          if (iq_room < room) begin
            room = iq_room;
          end
        end
        room_next[resource][thread] = (room > 5'd4) ? 3'd4 : room[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int resource = 0; resource < RES; resource++) begin
      for (int thread = 0; thread < THREADS; thread++) begin
        if (!rst_n) begin
          room_q[resource][thread] <= '0;
        end else begin
          room_q[resource][thread] <= room_next[resource][thread];
        end
      end
    end
  end

  for (genvar thread = 0; thread < THREADS; thread++) begin : gen_room
    assign room_iq[thread*3 +: 3] = room_q[IQ][thread];
    assign room_int[thread*3 +: 3] = room_q[INT][thread];
    assign room_fp[thread*3 +: 3] = room_q[FP][thread];
    assign room_row[thread*3 +: 3] = room_q[ROW][thread];
  end

  // Flush request, once per L2 miss episode, when some share is used up. It is judged on
  // the counters as they stand. The pool is empty when the sum over threads of the larger
  // of use and reservation reaches the total, which is the same as pool_free <= 0.
  logic [THREADS-1:0] armed;
  logic [THREADS-1:0] exhausted;
  logic [RES-1:0]     pool_empty;

  always_comb begin
    for (int resource = 0; resource < RES; resource++) begin
      logic [10:0] claimed;
      claimed = '0;
      for (int thread = 0; thread < THREADS; thread++) begin
        if (use_count[resource][thread] > reserve[resource][thread]) begin
          claimed = claimed + 11'(use_count[resource][thread]);
        end else begin
          claimed = claimed + 11'(reserve[resource][thread]);
        end
      end
      pool_empty[resource] = claimed >= 11'(total[resource]);
    end
    for (int thread = 0; thread < THREADS; thread++) begin
      exhausted[thread] = 1'b0;
      for (int resource = 0; resource < RES; resource++) begin
        if (use_count[resource][thread] >= cap[resource][thread]
            || (use_count[resource][thread] > reserve[resource][thread] && pool_empty[resource])) begin
          exhausted[thread] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= '1;
      flush_req <= '0;
    end else begin
      flush_req <= l2_miss & armed & exhausted;
      armed <= ~l2_miss | (armed & ~exhausted);
    end
  end

endmodule
