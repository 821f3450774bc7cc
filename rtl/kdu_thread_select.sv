// Fetch thread selector. Every cycle it folds last cycle's registered fetch reports,
// dispatch count and retire count into each thread's front and in-flight counters and
// ranks the eligible threads on the new values in the same cycle. Every pair of threads
// is compared in parallel, and the two picks are the threads that lose to no other
// eligible thread and to exactly one.
module kdu_thread_select
  import kdu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Fetch reports from the input registers
  input  logic [1:0]             fetch_done_valid,
  input  logic [3:0]             fetch_done_tid,
  input  logic [5:0]             fetch_done_count,

  // Dispatch after D0, retire events, flush
  input  logic                   group_valid,
  input  logic [TID_W-1:0]       group_tid,
  input  logic [2:0]             group_count,
  input  logic                   ret_event_valid,
  input  logic [TID_W-1:0]       ret_event_tid,
  input  logic [2:0]             ret_event_slots,
  input  logic                   flush_valid,
  input  logic [TID_W-1:0]       flush_tid,

  // Events from the input registers
  input  logic [THREADS-1:0]     l1d_miss,
  input  logic [THREADS-1:0]     l2_miss,
  input  logic [THREADS*4-1:0]   lcb_count,

  // Configuration
  input  logic [THREADS-1:0]     thread_enable,
  input  logic [THREADS*4-1:0]   lcb_threshold,

  output logic [3:0]             fetch_tid,
  output logic [1:0]             fetch_valid
);

  logic [7:0] front [THREADS];
  logic [8:0] in_flight [THREADS];
  logic [7:0] front_next [THREADS];
  logic [8:0] in_flight_next [THREADS];
  logic [THREADS-1:0] counter_change;
  logic [TID_W-1:0] rotation;

  // Counter fold
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      logic [3:0] fetched;
      logic [2:0] dispatched;
      logic [2:0] retired;
      logic signed [9:0] front_sum;
      fetched = '0;
      for (int report = 0; report < 2; report++) begin
        if (fetch_done_valid[report] && fetch_done_tid[report*2 +: 2] == TID_W'(thread)) begin
          fetched = fetched + 4'(fetch_done_count[report*3 +: 3]);
        end
      end
      dispatched = (group_valid && group_tid == TID_W'(thread)) ? group_count : 3'd0;
      retired = (ret_event_valid && ret_event_tid == TID_W'(thread)) ? ret_event_slots : 3'd0;

      front_sum = 10'(front[thread]) + 10'(fetched) - 10'(dispatched);
      if (front_sum < 0) begin
        front_next[thread] = '0;
      end else if (front_sum > 10'sd255) begin
        front_next[thread] = 8'd255;
      end else begin
        front_next[thread] = front_sum[7:0];
      end
      if (flush_valid && flush_tid == TID_W'(thread)) begin
        front_next[thread] = '0;
      end

      in_flight_next[thread] = in_flight[thread] + 9'(dispatched) - 9'(retired);
      counter_change[thread] = fetched != '0 || dispatched != '0 || retired != '0
                            || (flush_valid && flush_tid == TID_W'(thread));
    end
  end

  logic counter_clk;

  kdu_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      ((|counter_change) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    for (int thread = 0; thread < THREADS; thread++) begin
      if (!rst_n) begin
        front[thread] <= '0;
        in_flight[thread] <= '0;
      end else begin
        front[thread] <= front_next[thread];
        in_flight[thread] <= in_flight_next[thread];
      end
    end
  end

  // Eligibility from registered events and configuration
  logic [THREADS-1:0] eligible;
  logic [THREADS-1:0] demoted;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      eligible[thread] = thread_enable[thread] && !l2_miss[thread]
                      && lcb_count[thread*4 +: 4] <= lcb_threshold[thread*4 +: 4];
      demoted[thread] = l1d_miss[thread];
    end
  end

  // Pairwise ranking, wins[a][b] when a goes ahead of b
  logic [THREADS-1:0] wins [THREADS];

  always_comb begin
    for (int first = 0; first < THREADS; first++) begin
      for (int second = 0; second < THREADS; second++) begin
        logic [TID_W-1:0] first_order;
        logic [TID_W-1:0] second_order;
        first_order = TID_W'(first) - rotation;
        second_order = TID_W'(second) - rotation;
        if (first == second) begin
          wins[first][second] = 1'b0;
        end else if (demoted[first] != demoted[second]) begin
          wins[first][second] = demoted[second];
        end else if (front_next[first] != front_next[second]) begin
          wins[first][second] = front_next[first] < front_next[second];
        end else if (in_flight_next[first] != in_flight_next[second]) begin
          wins[first][second] = in_flight_next[first] < in_flight_next[second];
        end else begin
          wins[first][second] = first_order < second_order;
        end
      end
    end
  end

  // Rank 0 is the best pick and rank 1 the second
  logic [THREADS-1:0] best;
  logic [THREADS-1:0] second_best;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      logic [2:0] beaten;
      beaten = '0;
      for (int other = 0; other < THREADS; other++) begin
        if (other != thread && eligible[other] && wins[other][thread]) begin
          beaten = beaten + 3'd1;
        end
      end
      best[thread] = eligible[thread] && beaten == 3'd0;
      second_best[thread] = eligible[thread] && beaten == 3'd1;
    end
  end

  // The rotation starts at 3 so that it reads 0 in the first cycle out of reset, and the
  // picks made in that cycle's predecessor are dropped.
  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      rotation <= TID_W'(THREADS - 1);
      fetch_tid <= '0;
      fetch_valid <= '0;
    end else begin
      started <= 1'b1;
      rotation <= rotation + 1'b1;
      fetch_valid <= started ? {|second_best, |best} : 2'b00;
      fetch_tid <= '0;
      for (int thread = 0; thread < THREADS; thread++) begin
        if (started && best[thread]) begin
          fetch_tid[1:0] <= TID_W'(thread);
        end
        if (started && second_best[thread]) begin
          fetch_tid[3:2] <= TID_W'(thread);
        end
      end
    end
  end

endmodule
