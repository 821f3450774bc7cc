// Reorder buffer: slot status, per-thread row chains, holds and the four entry banks
// Each thread owns a chain of four-slot rows taken from a shared free mask. A group fills the free slots of
// its thread's tail row and spills into the spare row, and the retire unit moves the head forward. Slot
// status is kept in flops with one clock gate per row, so completion, squash and the retire scan never wait
// on a bank. Completions and flushes arrive from input registers and are applied here at the next edge.
module kdu_rob
  import kdu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // Allocation, at the D0 edge
  input  logic                                     alloc_valid,
  input  logic [TID_W-1:0]                         alloc_tid,
  input  logic [2:0]                               alloc_count,

  // Allocation state for dispatch
  output logic [THREADS-1:0][2:0]                  rob_tail_free,
  output logic [THREADS-1:0][LANES-1:0][ROB_TAG_W-1:0] rob_next_tag,
  output logic [ROW_W-1:0]                         rob_spare_row,
  output logic                                     rob_spare_valid,
  output logic [ROW_W:0]                           rob_rows_free,

  // Entry write
  input  logic                                     rob_wr_valid,
  input  logic [LANES-1:0]                         rob_wr_lane_valid,
  input  logic [LANES-1:0][ROB_TAG_W-1:0]          rob_wr_rob,
  input  logic [LANES-1:0][63:0]                   rob_wr_word,

  // Flush, from input registers
  input  logic                                     flush_valid,
  input  logic [TID_W-1:0]                         flush_tid,
  input  logic [ROB_TAG_W-1:0]                     flush_rob,
  input  logic                                     flush_all,
  input  logic [THREADS-1:0]                       flush_drained,

  // Completion, from input registers
  input  logic [CMP_PORTS-1:0]                     cmp_valid,
  input  logic [CMP_PORTS-1:0][ROB_TAG_W-1:0]      cmp_rob,
  input  logic [CMP_PORTS-1:0][EXC_W-1:0]          cmp_exc,

  // Slot status for retire
  output logic [ROB_ROWS*SLOTS-1:0]                slot_ok,
  output logic [ROB_ROWS*SLOTS-1:0]                slot_stop,
  output logic [ROB_ROWS*SLOTS-1:0]                slot_squashed,
  output logic [ROB_ROWS*SLOTS-1:0]                slot_hold,
  output logic [ROB_ROWS*SLOTS-1:0][EXC_W-1:0]     slot_exc,

  // Thread heads for retire
  output logic [THREADS-1:0]                       head_valid,
  output logic [THREADS-1:0][ROW_W-1:0]            head_row,
  output logic [THREADS-1:0][1:0]                  head_slot,
  output logic [THREADS-1:0]                       second_valid,
  output logic [THREADS-1:0][ROW_W-1:0]            second_row,
  output logic [THREADS-1:0]                       retire_block,

  // Retire decision
  input  logic [THREADS-1:0]                       retire_pick,
  input  logic [THREADS-1:0][2:0]                  retire_count,
  input  logic [THREADS-1:0]                       retire_stop,
  input  logic [SLOTS-1:0]                         clear_valid,
  input  logic [SLOTS-1:0][ROW_W-1:0]              clear_row,
  input  logic                                     hold_res_valid,
  input  logic [TID_W-1:0]                         hold_res_tid,
  input  logic                                     hold_res_fault,
  input  logic                                     hold_res_branch,
  input  logic [ROB_TAG_W-1:0]                     hold_res_tag,

  // Bank read for retire
  input  logic                                     bank_rd_en,
  input  logic [SLOTS-1:0][ROW_W-1:0]              bank_rd_row,
  output logic [SLOTS-1:0][63:0]                   bank_rd_data,

  // Row events for share accounting
  output logic                                     row_alloc_valid,
  output logic [TID_W-1:0]                         row_alloc_tid,
  output logic [THREADS-1:0]                       row_release
);

  localparam int ENTRIES = ROB_ROWS * SLOTS;
  localparam int SEQ_W = ROW_W + 1;

  // Per-thread chain state
  logic [THREADS-1:0]            has_row_q;
  logic [THREADS-1:0][ROW_W-1:0] head_row_q;
  logic [THREADS-1:0][1:0]       head_slot_q;
  logic [THREADS-1:0]            second_valid_q;
  logic [THREADS-1:0][ROW_W-1:0] second_row_q;
  logic [THREADS-1:0][ROW_W-1:0] tail_row_q;
  logic [THREADS-1:0][2:0]       tail_free_q;
  logic [THREADS-1:0][SEQ_W-1:0] seq_q;

  // Per-thread holds and drain
  logic [THREADS-1:0]                hold_pending_q;
  logic [THREADS-1:0]                hold_fault_q;
  logic [THREADS-1:0]                hold_branch_q;
  logic [THREADS-1:0][ROB_TAG_W-1:0] hold_tag_q;
  logic [THREADS-1:0]                pin_valid_q;
  logic [THREADS-1:0][ROW_W-1:0]     pin_row_q;
  logic [THREADS-1:0]                drain_wait_q;
  logic [THREADS-1:0]                drain_waiting;

  // Free rows
  logic [ROB_ROWS-1:0] free_mask_q;
  logic [ROW_W-1:0]    spare_row_q;
  logic                spare_valid_q;
  logic [ROW_W:0]      rows_free_q;

  // Allocation waiting to mark its slots
  logic                              mark_valid_q;
  logic [TID_W-1:0]                  mark_tid_q;
  logic [2:0]                        mark_count_q;
  logic [LANES-1:0][ROB_TAG_W-1:0]   mark_tag_q;

  // Row metadata and slot status, gathered from the row blocks
  logic [ROB_ROWS-1:0][TID_W-1:0] row_thread;
  logic [ROB_ROWS-1:0][SEQ_W-1:0] row_seq;
  logic [ROB_ROWS-1:0][ROW_W-1:0] row_next;
  logic [ENTRIES-1:0]             slot_valid;

  // Allocation decode
  logic [THREADS-1:0] alloc_hit;
  logic [THREADS-1:0] spill;
  logic               alloc_spill;
  logic               take_spare;

  always_comb begin
    alloc_spill = 1'b0;
    for (int thread = 0; thread < THREADS; thread++) begin
      alloc_hit[thread] = alloc_valid && alloc_tid == TID_W'(thread);
      spill[thread] = alloc_count > tail_free_q[thread];
      alloc_spill = alloc_spill || (alloc_hit[thread] && spill[thread]);
    end
    take_spare = alloc_spill || !spare_valid_q;
  end

  // Next ROB tags per thread
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (3'(lane) < tail_free_q[thread]) begin
          rob_next_tag[thread][lane] = {tail_row_q[thread], 2'(3'd4 - tail_free_q[thread] + 3'(lane))};
        end else begin
          rob_next_tag[thread][lane] = {spare_row_q, 2'(3'(lane) - tail_free_q[thread])};
        end
      end
    end
  end

  assign rob_tail_free = tail_free_q;
  assign rob_spare_row = spare_row_q;
  assign rob_spare_valid = spare_valid_q;
  // Rows show as free only while the spare is ready, so a nonzero count always allows a spill
  assign rob_rows_free = spare_valid_q ? rows_free_q : '0;

  // Flush decode
  logic [ROW_W-1:0]     flush_row;
  logic [1:0]           flush_slot;
  logic [SLOTS-1:0]     after_flush_slot;
  logic                 flush_live;
  logic [SEQ_W-1:0]     flush_seq;
  logic [THREADS-1:0]   flush_hit;
  logic [THREADS-1:0]   effective_fault;
  logic [THREADS-1:0]   effective_branch;
  logic [THREADS-1:0][ROB_TAG_W-1:0] effective_tag;
  logic [THREADS-1:0]   branch_match;
  logic                 squash_all;

  assign flush_row = flush_rob[ROB_TAG_W-1:2];
  assign flush_slot = flush_rob[1:0];
  assign after_flush_slot = 4'b1110 << flush_slot;
  assign flush_live = slot_valid[flush_rob] && row_thread[flush_row] == flush_tid;
  assign flush_seq = row_seq[flush_row];

  // A thread whose stop slot retired last cycle resolves its hold kind now, from the retire read stage
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      logic resolve;
      resolve = hold_res_valid && hold_res_tid == TID_W'(thread);
      flush_hit[thread] = flush_valid && flush_tid == TID_W'(thread);
      if (hold_pending_q[thread]) begin
        effective_fault[thread] = resolve && hold_res_fault;
        effective_branch[thread] = resolve && hold_res_branch;
        effective_tag[thread] = hold_res_tag;
      end else begin
        effective_fault[thread] = hold_fault_q[thread];
        effective_branch[thread] = hold_branch_q[thread];
        effective_tag[thread] = hold_tag_q[thread];
      end
      branch_match[thread] = effective_branch[thread] && flush_rob == effective_tag[thread];
    end
  end

  assign squash_all = flush_all || branch_match[flush_tid] || !flush_live;

  // Retire step per thread
  logic [THREADS-1:0][2:0] retire_end;
  logic [THREADS-1:0]      retire_cross;
  logic [THREADS-1:0]      pin_take;
  logic [THREADS-1:0]      retire_release;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      retire_end[thread] = {1'b0, head_slot_q[thread]} + retire_count[thread];
      retire_cross[thread] = retire_pick[thread] && retire_end[thread][2];
      pin_take[thread] = retire_cross[thread] && retire_stop[thread] && retire_end[thread] == 3'd4;
      retire_release[thread] = retire_cross[thread] && !pin_take[thread];
    end
  end

  // Chain pointers next state
  logic [THREADS-1:0]            has_row_d;
  logic [THREADS-1:0][ROW_W-1:0] head_row_d;
  logic [THREADS-1:0][1:0]       head_slot_d;
  logic [THREADS-1:0]            second_valid_d;
  logic [THREADS-1:0][ROW_W-1:0] second_row_d;
  logic [THREADS-1:0][ROW_W-1:0] tail_row_d;
  logic [THREADS-1:0][2:0]       tail_free_d;
  logic [THREADS-1:0][SEQ_W-1:0] seq_d;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      has_row_d[thread] = has_row_q[thread];
      head_row_d[thread] = head_row_q[thread];
      head_slot_d[thread] = head_slot_q[thread];
      second_valid_d[thread] = second_valid_q[thread];
      second_row_d[thread] = second_row_q[thread];
      tail_row_d[thread] = tail_row_q[thread];
      tail_free_d[thread] = tail_free_q[thread];
      seq_d[thread] = seq_q[thread];

      // Retire
      if (retire_pick[thread]) begin
        head_slot_d[thread] = retire_end[thread][1:0];
        if (retire_end[thread][2]) begin
          if (second_valid_q[thread]) begin
            head_row_d[thread] = second_row_q[thread];
            second_valid_d[thread] = second_row_q[thread] != tail_row_q[thread];
            second_row_d[thread] = row_next[second_row_q[thread]];
          end else begin
            has_row_d[thread] = 1'b0;
          end
        end
      end

      // Allocation. When the same edge releases the thread's only row, the new row becomes the head.
      if (alloc_hit[thread]) begin
        if (spill[thread]) begin
          tail_row_d[thread] = spare_row_q;
          tail_free_d[thread] = 3'd4 - (alloc_count - tail_free_q[thread]);
          seq_d[thread] = seq_q[thread] + SEQ_W'(1);
          if (!has_row_d[thread]) begin
            has_row_d[thread] = 1'b1;
            head_row_d[thread] = spare_row_q;
            head_slot_d[thread] = 2'd0;
            second_valid_d[thread] = 1'b0;
          end else if (!second_valid_d[thread]) begin
            second_valid_d[thread] = 1'b1;
            second_row_d[thread] = spare_row_q;
          end
        end else begin
          tail_free_d[thread] = tail_free_q[thread] - alloc_count;
        end
      end
    end
  end

  for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
    logic             chain_clk;
    logic             has_row_r;
    logic [ROW_W-1:0] head_row_r;
    logic [1:0]       head_slot_r;
    logic             second_valid_r;
    logic [ROW_W-1:0] second_row_r;
    logic [ROW_W-1:0] tail_row_r;
    logic [2:0]       tail_free_r;
    logic [SEQ_W-1:0] seq_r;

    kdu_clock_gate u_chain_gate (
      .clk         (clk),
      .enable      (!rst_n || retire_pick[thread] || alloc_hit[thread]),
      .test_enable (scan_en),
      .gated_clk   (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      if (!rst_n) begin
        has_row_r <= 1'b0;
        head_row_r <= '0;
        head_slot_r <= '0;
        second_valid_r <= 1'b0;
        second_row_r <= '0;
        tail_row_r <= '0;
        tail_free_r <= '0;
        seq_r <= '0;
      end else begin
        has_row_r <= has_row_d[thread];
        head_row_r <= head_row_d[thread];
        head_slot_r <= head_slot_d[thread];
        second_valid_r <= second_valid_d[thread];
        second_row_r <= second_row_d[thread];
        tail_row_r <= tail_row_d[thread];
        tail_free_r <= tail_free_d[thread];
        seq_r <= seq_d[thread];
      end
    end

    assign has_row_q[thread] = has_row_r;
    assign head_row_q[thread] = head_row_r;
    assign head_slot_q[thread] = head_slot_r;
    assign second_valid_q[thread] = second_valid_r;
    assign second_row_q[thread] = second_row_r;
    assign tail_row_q[thread] = tail_row_r;
    assign tail_free_q[thread] = tail_free_r;
    assign seq_q[thread] = seq_r;
  end

  assign head_valid = has_row_q;
  assign head_row = head_row_q;
  assign head_slot = head_slot_q;
  assign second_valid = second_valid_q;
  assign second_row = second_row_q;

  // Holds, pinned rows and drain
  logic [THREADS-1:0] hold_fault_d;
  logic [THREADS-1:0] hold_branch_d;
  logic [THREADS-1:0] pin_valid_d;
  logic [THREADS-1:0] pin_release;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      hold_fault_d[thread] = effective_fault[thread] && !(flush_hit[thread] && flush_all);
      hold_branch_d[thread] = effective_branch[thread] && !(flush_hit[thread] && (flush_all || branch_match[thread]));
      pin_release[thread] = pin_valid_q[thread] && !hold_branch_d[thread];
      pin_valid_d[thread] = pin_take[thread] || (pin_valid_q[thread] && hold_branch_d[thread]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_pending_q <= '0;
      hold_fault_q <= '0;
      hold_branch_q <= '0;
      hold_tag_q <= '0;
      pin_valid_q <= '0;
      pin_row_q <= '0;
      drain_wait_q <= '0;
    end else begin
      hold_pending_q <= retire_pick & retire_stop;
      hold_fault_q <= hold_fault_d;
      hold_branch_q <= hold_branch_d;
      hold_tag_q <= effective_tag;
      pin_valid_q <= pin_valid_d;
      for (int thread = 0; thread < THREADS; thread++) begin
        if (pin_take[thread]) begin
          pin_row_q[thread] <= head_row_q[thread];
        end
      end
      drain_wait_q <= flush_hit | drain_waiting;
    end
  end

  assign retire_block = hold_pending_q | hold_fault_q | hold_branch_q | flush_hit;

  // A high drained sample ends the wait in its own cycle, so the first drain pick follows it directly.
  // In the flush cycle itself the sample predates the flush, but the thread is not picked then.
  assign drain_waiting = drain_wait_q & ~flush_drained;

  // Row release and spare row
  logic [ROB_ROWS-1:0] release_mask;
  logic [2:0]          release_count;
  logic [ROW_W-1:0]    lowest_free;
  logic                any_free;

  always_comb begin
    release_mask = '0;
    release_count = 3'd0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (retire_release[thread]) begin
        release_mask[head_row_q[thread]] = 1'b1;
      end
      if (pin_release[thread]) begin
        release_mask[pin_row_q[thread]] = 1'b1;
      end
      release_count = release_count + 3'(retire_release[thread]) + 3'(pin_release[thread]);
    end
  end

  always_comb begin
    lowest_free = '0;
    any_free = 1'b0;
    for (int row = ROB_ROWS - 1; row >= 0; row--) begin
      if (free_mask_q[row]) begin
        lowest_free = ROW_W'(row);
        any_free = 1'b1;
      end
    end
  end

  logic free_clk;

  kdu_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (!rst_n || take_spare || release_count != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      free_mask_q <= {{(ROB_ROWS - 1){1'b1}}, 1'b0};
      spare_row_q <= '0;
      spare_valid_q <= 1'b1;
      rows_free_q <= (ROW_W + 1)'(ROB_ROWS);
    end else begin
      if (take_spare) begin
        spare_row_q <= lowest_free;
        spare_valid_q <= any_free;
        free_mask_q <= (free_mask_q & ~(ROB_ROWS'(any_free) << lowest_free)) | release_mask;
      end else begin
        free_mask_q <= free_mask_q | release_mask;
      end
      rows_free_q <= rows_free_q - (ROW_W + 1)'(alloc_spill) + (ROW_W + 1)'(release_count);
    end
  end

  // Allocation marks its slots one edge later
  logic mark_clk;

  kdu_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (!rst_n || alloc_valid),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid_q <= 1'b0;
    end else begin
      mark_valid_q <= alloc_valid;
    end
  end

  always_ff @(posedge mark_clk) begin
    if (!rst_n) begin
      mark_tid_q <= '0;
      mark_count_q <= '0;
      mark_tag_q <= '0;
    end else begin
      mark_tid_q <= alloc_tid;
      mark_count_q <= alloc_count;
      mark_tag_q <= rob_next_tag[alloc_tid];
    end
  end

  // Row events. A release is reported in the cycle its group is on ret_, together with the freed tags, so
  // the share counts see rows and tags at the same decision.
  logic [THREADS-1:0] row_release_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_alloc_valid <= 1'b0;
      row_alloc_tid <= '0;
      row_release_q <= '0;
      row_release <= '0;
    end else begin
      row_alloc_valid <= alloc_spill;
      row_alloc_tid <= alloc_tid;
      row_release_q <= retire_release | pin_release;
      row_release <= row_release_q;
    end
  end

  // Per-bank slot events: marking, clearing after retire, and entry writes
  logic [SLOTS-1:0]            mark_bank;
  logic [SLOTS-1:0][ROW_W-1:0] mark_row;
  logic                        mark_squash;
  logic [SLOTS-1:0]            write_bank;
  logic [SLOTS-1:0][ROW_W-1:0] write_row;
  logic [SLOTS-1:0][63:0]      write_word;

  always_comb begin
    mark_bank = '0;
    mark_row = '0;
    write_bank = '0;
    write_row = '0;
    write_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mark_valid_q && 3'(lane) < mark_count_q) begin
        mark_bank[mark_tag_q[lane][1:0]] = 1'b1;
        mark_row[mark_tag_q[lane][1:0]] = mark_tag_q[lane][ROB_TAG_W-1:2];
      end
      if (rob_wr_valid && rob_wr_lane_valid[lane]) begin
        write_bank[rob_wr_rob[lane][1:0]] = 1'b1;
        write_row[rob_wr_rob[lane][1:0]] = rob_wr_rob[lane][ROB_TAG_W-1:2];
        write_word[rob_wr_rob[lane][1:0]] = rob_wr_word[lane];
      end
    end
  end

  // Slots marked while their thread is being flushed are younger than any flush tag
  assign mark_squash = flush_valid && flush_tid == mark_tid_q;

  // Row decoders shared by all rows
  logic [CMP_PORTS-1:0][ROB_ROWS-1:0] cmp_row_onehot;
  logic [SLOTS-1:0][ROB_ROWS-1:0]     mark_row_onehot;
  logic [SLOTS-1:0][ROB_ROWS-1:0]     clear_row_onehot;
  logic [SLOTS-1:0][ROB_ROWS-1:0]     write_row_onehot;
  logic [ROB_ROWS-1:0]                spare_onehot;
  logic [ROB_ROWS-1:0]                link_onehot;
  logic [ROB_ROWS-1:0]                flush_row_onehot;

  always_comb begin
    for (int port = 0; port < CMP_PORTS; port++) begin
      cmp_row_onehot[port] = cmp_valid[port] ? ROB_ROWS'(1) << cmp_rob[port][ROB_TAG_W-1:2] : '0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      mark_row_onehot[slot] = mark_bank[slot] ? ROB_ROWS'(1) << mark_row[slot] : '0;
      clear_row_onehot[slot] = clear_valid[slot] ? ROB_ROWS'(1) << clear_row[slot] : '0;
      write_row_onehot[slot] = write_bank[slot] ? ROB_ROWS'(1) << write_row[slot] : '0;
    end
    spare_onehot = alloc_spill ? ROB_ROWS'(1) << spare_row_q : '0;
    // A thread without rows keeps a stale tail pointer, which may name another thread's row by now
    link_onehot = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (alloc_hit[thread] && spill[thread] && has_row_q[thread]) begin
        link_onehot = ROB_ROWS'(1) << tail_row_q[thread];
      end
    end
    flush_row_onehot = ROB_ROWS'(1) << flush_row;
  end

  // Rows
  for (genvar row = 0; row < ROB_ROWS; row++) begin : g_row
    logic                row_clk;
    logic                row_enable;
    logic                meta_clk;
    logic                link_clk;
    logic                in_flush_thread;
    logic                younger_row;
    logic [SEQ_W-1:0]    seq_distance;
    logic                drain_row;
    logic [TID_W-1:0]    thread_q;
    logic [SEQ_W-1:0]    seq_row_q;
    logic [ROW_W-1:0]    next_q;
    logic [SLOTS-1:0]    valid_q;
    logic [SLOTS-1:0]    written_q;
    logic [SLOTS-1:0]    done_q;
    logic [SLOTS-1:0]    squashed_q;
    logic [SLOTS-1:0]    hold_q;
    logic [SLOTS-1:0][EXC_W-1:0] exc_q;
    logic [CMP_PORTS-1:0] cmp_row_hit;
    logic [SLOTS-1:0]     mark_hit;
    logic [SLOTS-1:0]     clear_hit;
    logic [SLOTS-1:0]     write_hit;

    // Metadata is written when the row is taken, and the link when the row stops being a tail
    kdu_clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (!rst_n || spare_onehot[row]),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      if (!rst_n) begin
        thread_q <= '0;
        seq_row_q <= '0;
      end else begin
        thread_q <= alloc_tid;
        seq_row_q <= seq_q[alloc_tid];
      end
    end

    kdu_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (!rst_n || link_onehot[row]),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      if (!rst_n) begin
        next_q <= '0;
      end else begin
        next_q <= spare_row_q;
      end
    end

    assign row_thread[row] = thread_q;
    assign row_seq[row] = seq_row_q;
    assign row_next[row] = next_q;

    // Age against the flush tag, within the flushed thread
    assign in_flush_thread = thread_q == flush_tid;
    assign seq_distance = seq_row_q - flush_seq;
    assign younger_row = seq_distance != '0 && !seq_distance[SEQ_W-1];
    assign drain_row = drain_waiting[thread_q];

    always_comb begin
      for (int port = 0; port < CMP_PORTS; port++) begin
        cmp_row_hit[port] = cmp_row_onehot[port][row];
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        mark_hit[slot] = mark_row_onehot[slot][row];
        clear_hit[slot] = clear_row_onehot[slot][row];
        write_hit[slot] = write_row_onehot[slot][row];
      end
    end

    assign row_enable = !rst_n
                        || |cmp_row_hit
                        || (flush_valid && in_flush_thread)
                        || |mark_hit
                        || |clear_hit
                        || |write_hit;

    kdu_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      localparam logic [ROB_TAG_W-1:0] TAG = ROB_TAG_W'(row * SLOTS + slot);

      logic             complete;
      logic [EXC_W-1:0] code;
      logic             squash;
      logic             named;
      logic             marked;
      logic             cleared;
      logic             written;

      always_comb begin
        logic any_hit;
        any_hit = 1'b0;
        code = '0;
        for (int port = 0; port < CMP_PORTS; port++) begin
          if (cmp_row_hit[port] && cmp_rob[port][1:0] == 2'(slot)) begin
            any_hit = 1'b1;
            code = code | cmp_exc[port];
          end
        end
        complete = any_hit && valid_q[slot] && !squashed_q[slot] && !done_q[slot];
      end

      assign squash = flush_valid && in_flush_thread && valid_q[slot]
                      && (squash_all || younger_row || (flush_row_onehot[row] && after_flush_slot[slot]));
      assign named = flush_valid && !flush_all && flush_live && flush_row_onehot[row] && flush_slot == 2'(slot);
      assign marked = mark_hit[slot];
      assign cleared = clear_hit[slot];
      assign written = write_hit[slot];

      // A flush that names the slot in the cycle of its completion wins, so no hold mark is left
      always_ff @(posedge row_clk) begin
        if (!rst_n || cleared) begin
          valid_q[slot] <= 1'b0;
          written_q[slot] <= 1'b0;
          done_q[slot] <= 1'b0;
          squashed_q[slot] <= 1'b0;
          hold_q[slot] <= 1'b0;
          exc_q[slot] <= '0;
        end else if (marked) begin
          valid_q[slot] <= 1'b1;
          written_q[slot] <= 1'b0;
          done_q[slot] <= mark_squash;
          squashed_q[slot] <= mark_squash;
          hold_q[slot] <= 1'b0;
          exc_q[slot] <= '0;
        end else begin
          if (written) begin
            written_q[slot] <= 1'b1;
          end
          if (squash) begin
            done_q[slot] <= 1'b1;
            squashed_q[slot] <= 1'b1;
          end else if (complete) begin
            done_q[slot] <= 1'b1;
            exc_q[slot] <= code;
            hold_q[slot] <= code == EXC_MISPREDICT;
          end
          if (named) begin
            hold_q[slot] <= 1'b0;
          end
        end
      end

      assign slot_valid[TAG] = valid_q[slot];
      assign slot_ok[TAG] = written_q[slot] && done_q[slot] && (!squashed_q[slot] || !drain_row);
      assign slot_stop[TAG] = done_q[slot] && !squashed_q[slot] && exc_q[slot] != EXC_NONE;
      assign slot_squashed[TAG] = squashed_q[slot];
      assign slot_hold[TAG] = hold_q[slot];
      assign slot_exc[TAG] = exc_q[slot];
    end
  end

  // Banks: slot s of row r is word r of bank s
  kdu_ram_64x64 u_bank_0 (
    .clk     (clk),
    .wr_en   (write_bank[0]),
    .wr_addr (write_row[0]),
    .wr_data (write_word[0]),
    .rd_en   (bank_rd_en),
    .rd_addr (bank_rd_row[0]),
    .rd_data (bank_rd_data[0])
  );

  kdu_ram_64x64 u_bank_1 (
    .clk     (clk),
    .wr_en   (write_bank[1]),
    .wr_addr (write_row[1]),
    .wr_data (write_word[1]),
    .rd_en   (bank_rd_en),
    .rd_addr (bank_rd_row[1]),
    .rd_data (bank_rd_data[1])
  );

  kdu_ram_64x64 u_bank_2 (
    .clk     (clk),
    .wr_en   (write_bank[2]),
    .wr_addr (write_row[2]),
    .wr_data (write_word[2]),
    .rd_en   (bank_rd_en),
    .rd_addr (bank_rd_row[2]),
    .rd_data (bank_rd_data[2])
  );

  kdu_ram_64x64 u_bank_3 (
    .clk     (clk),
    .wr_en   (write_bank[3]),
    .wr_addr (write_row[3]),
    .wr_data (write_word[3]),
    .rd_en   (bank_rd_en),
    .rd_addr (bank_rd_row[3]),
    .rd_data (bank_rd_data[3])
  );

endmodule
