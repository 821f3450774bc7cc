// Free list of physical register tags for one register class
// The free tags sit in a circular list of flops that is interleaved over four banks by position, so any
// four consecutive positions fall in different banks and each bank sees at most one write and one read
// per cycle. The next four tags are kept in output registers. Because the pop count arrives late in the
// cycle, every candidate for those registers is prepared from registered state and the pop count only
// selects among them. A tag pushed at an edge can be popped at the next one.
module kdu_free_list
  import kdu_pkg::*;
#(
  parameter int PREGS = 256,
  localparam int TAG_W = $clog2(PREGS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Pops, in lane order, at the allocation edge
  input  logic                        pop_valid,
  input  logic [2:0]                  pop_count,

  // Pushes from retire, any subset of lanes
  input  logic [LANES-1:0]            push_valid,
  input  logic [LANES-1:0][TAG_W-1:0] push_tag,

  output logic [LANES-1:0][TAG_W-1:0] free_tag,
  output logic [TAG_W-1:0]            free_count
);

  localparam int FIRST_FREE = ARCH_REGS * THREADS;
  localparam int FREE_TAGS = PREGS - FIRST_FREE;
  localparam int BANK_DEPTH = (FREE_TAGS + LANES - 1) / LANES;
  localparam int IDX_W = $clog2(BANK_DEPTH);
  localparam int TAIL_RESET = (FREE_TAGS == BANK_DEPTH * LANES) ? 0 : FREE_TAGS;
  localparam int WINDOW = 2 * LANES;

  // Bank index plus a small increment, wrapping at the bank depth
  function automatic logic [IDX_W-1:0] index_add(input logic [IDX_W-1:0] index, input int increment);
    int sum;
    sum = int'(index) + increment;
    if (sum >= BANK_DEPTH) begin
      sum = sum - BANK_DEPTH;
    end
    return IDX_W'(sum);
  endfunction

  logic [IDX_W-1:0] head_index_q;
  logic [1:0]       head_bank_q;
  logic [IDX_W-1:0] tail_index_q;
  logic [1:0]       tail_bank_q;
  logic [LANES-1:0][IDX_W-1:0] read_index_q;
  logic [TAG_W-1:0] count_q;
  logic [LANES-1:0][TAG_W-1:0] out_tag_q;

  logic [TAG_W-1:0] entry [LANES][BANK_DEPTH];

  // Pop count
  logic [2:0] pops;

  assign pops = pop_valid ? pop_count : 3'd0;

  // Push compaction into lane order
  logic [LANES-1:0][TAG_W-1:0] push_data;
  logic [2:0] push_total;

  always_comb begin
    logic [2:0] rank;
    push_data = '0;
    rank = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (push_valid[lane]) begin
        push_data[rank[1:0]] = push_tag[lane];
        rank = rank + 3'd1;
      end
    end
    push_total = rank;
  end

  // Bank writes at the tail
  logic [LANES-1:0]            write_enable;
  logic [LANES-1:0][IDX_W-1:0] write_index;
  logic [LANES-1:0][TAG_W-1:0] write_data;

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      logic [1:0] offset;
      offset = 2'(bank) - tail_bank_q;
      write_enable[bank] = {1'b0, offset} < push_total;
      write_index[bank] = index_add(tail_index_q, (2'(bank) < tail_bank_q) ? 1 : 0);
      write_data[bank] = push_data[offset];
    end
  end

  // Entries, one clock gate each
  for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
    for (genvar index = 0; index < BANK_DEPTH; index++) begin : g_entry
      localparam int POSITION = index * LANES + bank;
      localparam logic [TAG_W-1:0] RESET_TAG = (POSITION < FREE_TAGS) ? TAG_W'(FIRST_FREE + POSITION) : '0;

      logic             entry_clk;
      logic [TAG_W-1:0] tag_q;

      kdu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (!rst_n || (write_enable[bank] && write_index[bank] == IDX_W'(index))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          tag_q <= RESET_TAG;
        end else begin
          tag_q <= write_data[bank];
        end
      end

      assign entry[bank][index] = tag_q;
    end
  end

  // Positions four to seven past the head
  logic [LANES-1:0][TAG_W-1:0] bank_read;
  logic [WINDOW-1:0][TAG_W-1:0] window;

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      bank_read[bank] = entry[bank][read_index_q[bank]];
    end
  end

  // Candidates for the output registers: position j past the head comes from the output registers, a
  // bank read, or a tag pushed in this cycle when the list holds fewer than j + 1 tags.
  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      logic [1:0] push_slot;
      push_slot = 2'(position) - count_q[1:0];
      if (TAG_W'(position) < count_q) begin
        if (position < LANES) begin
          window[position] = out_tag_q[position];
        end else begin
          window[position] = bank_read[2'(position) + head_bank_q];
        end
      end else begin
        window[position] = push_data[push_slot];
      end
    end
  end

  // Head candidates for each pop count
  logic [LANES:0][IDX_W-1:0] head_index_next;
  logic [LANES:0][1:0]       head_bank_next;
  logic [LANES:0][LANES-1:0][IDX_W-1:0] read_index_next;

  always_comb begin
    for (int pop = 0; pop <= LANES; pop++) begin
      logic [2:0] bank_sum;
      bank_sum = {1'b0, head_bank_q} + 3'(pop);
      head_bank_next[pop] = bank_sum[1:0];
      head_index_next[pop] = index_add(head_index_q, bank_sum[2] ? 1 : 0);
      for (int bank = 0; bank < LANES; bank++) begin
        read_index_next[pop][bank] = index_add(head_index_q, 1 + int'(bank_sum[2]) + ((2'(bank) < bank_sum[1:0]) ? 1 : 0));
      end
    end
  end

  // Next state
  logic [2:0]       tail_sum;
  logic [TAG_W-1:0] count_pushed;
  logic             state_enable;

  assign tail_sum = {1'b0, tail_bank_q} + push_total;
  assign count_pushed = count_q + TAG_W'(push_total);
  assign state_enable = !rst_n || pops != 3'd0 || push_total != 3'd0;

  logic state_clk;

  kdu_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      head_index_q <= '0;
      head_bank_q <= '0;
      tail_index_q <= IDX_W'(TAIL_RESET / LANES);
      tail_bank_q <= 2'(TAIL_RESET % LANES);
      count_q <= TAG_W'(FREE_TAGS);
      for (int bank = 0; bank < LANES; bank++) begin
        read_index_q[bank] <= IDX_W'(1);
        out_tag_q[bank] <= TAG_W'(FIRST_FREE + bank);
      end
    end else begin
      head_index_q <= head_index_next[pops];
      head_bank_q <= head_bank_next[pops];
      tail_index_q <= tail_sum[2] ? index_add(tail_index_q, 1) : tail_index_q;
      tail_bank_q <= tail_sum[1:0];
      count_q <= count_pushed - TAG_W'(pops);
      read_index_q <= read_index_next[pops];
      for (int lane = 0; lane < LANES; lane++) begin
        out_tag_q[lane] <= window[3'(lane) + pops];
      end
    end
  end

  assign free_tag = out_tag_q;
  assign free_count = count_q;

  // Pops never exceed the list, and pushes never overfill it. The checks wait for the first reset, because in
  // a two-state simulation the synchronized reset is arbitrary until the first clock edge.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) TAG_W'(pops) <= count_q);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) count_pushed - TAG_W'(pops) <= TAG_W'(FREE_TAGS));

endmodule
