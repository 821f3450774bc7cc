// Retire with control mutant 92, the reset term of u_read_gate's enable held at 1
// Retire: head scan, thread pick, bank read and the retire port
// Every cycle we look at the four oldest slots of each thread, which lie in its head row and the row after it,
// take the longest prefix that is done and written, and pick one ready thread round robin. The pick reads
// the four ROB banks, and one edge later the words and slot status give the ret_ registers, the tags to
// free and the retire events. A group that ends on a nonzero code stops its thread, and the ROB learns in
// the read cycle whether that stop is a fault hold, a mispredict hold or neither.
module kdu_retire
  import kdu_pkg::*;
#(
  parameter int PREGS = 256,
  localparam int TAG_W = $clog2(PREGS)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Slot status
  input  logic [ROB_ROWS*SLOTS-1:0]            slot_ok,
  input  logic [ROB_ROWS*SLOTS-1:0]            slot_stop,
  input  logic [ROB_ROWS*SLOTS-1:0]            slot_squashed,
  input  logic [ROB_ROWS*SLOTS-1:0]            slot_hold,
  input  logic [ROB_ROWS*SLOTS-1:0][EXC_W-1:0] slot_exc,

  // Thread heads
  input  logic [THREADS-1:0]                   head_valid,
  input  logic [THREADS-1:0][ROW_W-1:0]        head_row,
  input  logic [THREADS-1:0][1:0]              head_slot,
  input  logic [THREADS-1:0]                   second_valid,
  input  logic [THREADS-1:0][ROW_W-1:0]        second_row,
  input  logic [THREADS-1:0]                   retire_block,

  // Decision to the ROB
  output logic [THREADS-1:0]                   retire_pick,
  output logic [THREADS-1:0][2:0]              retire_count,
  output logic [THREADS-1:0]                   retire_stop,
  output logic [SLOTS-1:0]                     clear_valid,
  output logic [SLOTS-1:0][ROW_W-1:0]          clear_row,
  output logic                                 hold_res_valid,
  output logic [TID_W-1:0]                     hold_res_tid,
  output logic                                 hold_res_fault,
  output logic                                 hold_res_branch,
  output logic [ROB_TAG_W-1:0]                 hold_res_tag,

  // Bank read
  output logic                                 bank_rd_en,
  output logic [SLOTS-1:0][ROW_W-1:0]          bank_rd_row,
  input  logic [SLOTS-1:0][63:0]               bank_rd_data,

  // Retire port
  output logic [LANES-1:0]                     ret_valid,
  output logic [TID_W-1:0]                     ret_tid,
  output logic [LANES-1:0][PC_W-1:0]           ret_pc_offset,
  output logic [LANES-1:0][6:0]                ret_arch,
  output logic [LANES-1:0][TAG_W-1:0]          ret_tag,
  output logic [LANES-1:0][TAG_W-1:0]          ret_old_tag,
  output logic [LANES-1:0][EXC_W-1:0]          ret_exc,

  // Tags to free
  output logic [LANES-1:0]                     int_free_valid,
  output logic [LANES-1:0]                     fp_free_valid,
  output logic [LANES-1:0][TAG_W-1:0]          free_tag,

  // Retire events
  output logic                                 ret_event_valid,
  output logic [TID_W-1:0]                     ret_event_tid,
  output logic [2:0]                           ret_event_slots,
  output logic [2:0]                           ret_event_int_free,
  output logic [2:0]                           ret_event_fp_free
);

  // Scan: slot s of a thread's window comes from the head row when s is at or past the head slot, and
  // from the next row otherwise. Window position j is slot (head slot + j) mod 4.
  logic [THREADS-1:0][SLOTS-1:0][ROW_W-1:0] slot_row;
  logic [THREADS-1:0][SLOTS-1:0]            thread_ok;
  logic [THREADS-1:0][SLOTS-1:0]            thread_stop;
  logic [THREADS-1:0][LANES-1:0]            take;
  logic [THREADS-1:0]                       ready;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic from_second;
        logic in_chain;
        from_second = 2'(slot) < head_slot[thread];
        slot_row[thread][slot] = from_second ? second_row[thread] : head_row[thread];
        in_chain = head_valid[thread] && (!from_second || second_valid[thread]);
        thread_ok[thread][slot] = in_chain && slot_ok[{slot_row[thread][slot], 2'(slot)}];
        thread_stop[thread][slot] = slot_stop[{slot_row[thread][slot], 2'(slot)}];
      end
    end
  end

  // Done and written prefix, ending after a stop
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      logic [LANES-1:0] window_ok;
      logic [LANES-1:0] window_stop;
      logic             running;
      for (int position = 0; position < LANES; position++) begin
        window_ok[position] = thread_ok[thread][2'(position) + head_slot[thread]];
        window_stop[position] = thread_stop[thread][2'(position) + head_slot[thread]];
      end
      running = 1'b1;
      retire_count[thread] = 3'd0;
      retire_stop[thread] = 1'b0;
      for (int position = 0; position < LANES; position++) begin
        take[thread][position] = running && window_ok[position];
        if (take[thread][position]) begin
          retire_count[thread] = retire_count[thread] + 3'd1;
          retire_stop[thread] = window_stop[position];
        end
        running = take[thread][position] && !window_stop[position];
      end
      ready[thread] = take[thread][0] && !retire_block[thread];
    end
  end

  // Round-robin pick
  logic [TID_W-1:0] priority_q;
  logic [TID_W-1:0] pick_tid;
  logic             pick_any;

  always_comb begin
    pick_any = 1'b0;
    pick_tid = '0;
    retire_pick = '0;
    for (int offset = 0; offset < THREADS; offset++) begin
      logic [TID_W-1:0] thread;
      thread = priority_q + TID_W'(offset);
      if (!pick_any && ready[thread]) begin
        pick_any = 1'b1;
        pick_tid = thread;
      end
    end
    if (pick_any) begin
      retire_pick[pick_tid] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= '0;
    end else if (pick_any) begin
      priority_q <= pick_tid + TID_W'(1);
    end
  end

  // Bank read addresses
  always_comb begin
    bank_rd_en = pick_any;
    bank_rd_row = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (retire_pick[thread]) begin
        bank_rd_row = slot_row[thread];
      end
    end
  end

  // Pick registers
  logic                        read_valid_q;
  logic [TID_W-1:0]            read_tid_q;
  logic [1:0]                  read_head_slot_q;
  logic [LANES-1:0]            read_take_q;
  logic                        read_stop_q;
  logic [SLOTS-1:0][ROW_W-1:0] read_row_q;
  logic [SLOTS-1:0]            read_bank_take_q;
  logic [SLOTS-1:0]            bank_take;
  logic                        read_clk;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      bank_take[slot] = take[pick_tid][2'(slot) - head_slot[pick_tid]];
    end
  end

  kdu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (1'b1 || pick_any || read_valid_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_tid_q <= '0;
      read_head_slot_q <= '0;
      read_take_q <= '0;
      read_stop_q <= 1'b0;
      read_row_q <= '0;
      read_bank_take_q <= '0;
    end else begin
      read_valid_q <= pick_any;
      read_tid_q <= pick_tid;
      read_head_slot_q <= head_slot[pick_tid];
      read_take_q <= take[pick_tid];
      read_stop_q <= retire_stop[pick_tid];
      read_row_q <= slot_row[pick_tid];
      read_bank_take_q <= bank_take;
    end
  end

  // Retired slots are cleared in the ROB at the next edge
  assign clear_valid = read_valid_q ? read_bank_take_q : '0;
  assign clear_row = read_row_q;

  // Read stage: lane k is bank (head slot + k) mod 4
  logic [LANES-1:0]            lane_valid;
  logic [LANES-1:0]            lane_live;
  logic [LANES-1:0][63:0]      lane_word;
  logic [LANES-1:0][EXC_W-1:0] lane_exc;
  logic [LANES-1:0]            lane_has_dest;
  logic [LANES-1:0]            lane_int_free;
  logic [LANES-1:0]            lane_fp_free;
  logic [LANES-1:0][TAG_W-1:0] lane_free_tag;
  logic [2:0]                  live_count;
  logic [2:0]                  int_count;
  logic [2:0]                  fp_count;

  // Status of the slot read from each bank, before the lane rotation
  logic [SLOTS-1:0][EXC_W-1:0] bank_exc;
  logic [SLOTS-1:0]            bank_squashed;
  logic [SLOTS-1:0]            bank_hold;

  always_comb begin
    for (int bank = 0; bank < SLOTS; bank++) begin
      bank_exc[bank] = slot_exc[{read_row_q[bank], 2'(bank)}];
      bank_squashed[bank] = slot_squashed[{read_row_q[bank], 2'(bank)}];
      bank_hold[bank] = slot_hold[{read_row_q[bank], 2'(bank)}];
    end
  end

  always_comb begin
    hold_res_valid = read_valid_q && read_stop_q;
    hold_res_tid = read_tid_q;
    hold_res_fault = 1'b0;
    hold_res_branch = 1'b0;
    hold_res_tag = '0;
    live_count = 3'd0;
    int_count = 3'd0;
    fp_count = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0]           bank;
      logic [ROB_TAG_W-1:0] tag;
      logic                 squashed;
      logic                 fault;
      logic [1:0]           dest_class;
      bank = 2'(lane) + read_head_slot_q;
      tag = {read_row_q[bank], bank};
      lane_word[lane] = bank_rd_data[bank];
      lane_exc[lane] = bank_exc[bank];
      squashed = bank_squashed[bank];
      fault = lane_exc[lane] > EXC_MISPREDICT;
      dest_class = lane_word[lane][WORD_CLASS_LO +: 2];
      lane_live[lane] = read_valid_q && read_take_q[lane];
      lane_valid[lane] = lane_live[lane] && !squashed;

      // Committed slots free the old tag, faulting and squashed slots their own new tag
      if (squashed || fault) begin
        lane_free_tag[lane] = lane_word[lane][WORD_NEW_LO +: TAG_W];
      end else begin
        lane_free_tag[lane] = lane_word[lane][WORD_OLD_LO +: TAG_W];
      end
      lane_has_dest[lane] = dest_class == CLASS_INT || dest_class == CLASS_FP;
      lane_int_free[lane] = lane_live[lane] && dest_class == CLASS_INT;
      lane_fp_free[lane] = lane_live[lane] && dest_class == CLASS_FP;

      // The stop slot is the last one taken
      if (lane_live[lane]) begin
        hold_res_fault = fault;
        hold_res_branch = lane_exc[lane] == EXC_MISPREDICT && bank_hold[bank];
        hold_res_tag = tag;
      end

      live_count = live_count + 3'(lane_live[lane]);
      int_count = int_count + 3'(lane_int_free[lane]);
      fp_count = fp_count + 3'(lane_fp_free[lane]);
    end
  end

  // Retire port registers, zero in lanes that are not valid
  logic ret_clk;

  kdu_clock_gate u_ret_gate (
    .clk         (clk),
    .enable      (!rst_n || read_valid_q || ret_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    if (!rst_n) begin
      ret_valid <= '0;
      ret_tid <= '0;
      ret_pc_offset <= '0;
      ret_arch <= '0;
      ret_tag <= '0;
      ret_old_tag <= '0;
      ret_exc <= '0;
    end else begin
      ret_valid <= lane_valid;
      ret_tid <= (lane_valid != '0) ? read_tid_q : '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane]) begin
          ret_pc_offset[lane] <= lane_word[lane][WORD_PC_LO +: PC_W];
          ret_arch[lane] <= lane_word[lane][WORD_ARCH_LO +: 7];
          ret_tag[lane] <= lane_has_dest[lane] ? lane_word[lane][WORD_NEW_LO +: TAG_W] : '0;
          ret_old_tag[lane] <= lane_has_dest[lane] ? lane_word[lane][WORD_OLD_LO +: TAG_W] : '0;
          ret_exc[lane] <= lane_exc[lane];
        end else begin
          ret_pc_offset[lane] <= '0;
          ret_arch[lane] <= '0;
          ret_tag[lane] <= '0;
          ret_old_tag[lane] <= '0;
          ret_exc[lane] <= '0;
        end
      end
    end
  end

  // Tag frees and events
  logic free_clk;

  kdu_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (!rst_n || read_valid_q || ret_event_valid),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      int_free_valid <= '0;
      fp_free_valid <= '0;
      free_tag <= '0;
      ret_event_valid <= 1'b0;
      ret_event_tid <= '0;
      ret_event_slots <= '0;
      ret_event_int_free <= '0;
      ret_event_fp_free <= '0;
    end else begin
      int_free_valid <= lane_int_free;
      fp_free_valid <= lane_fp_free;
      free_tag <= lane_free_tag;
      ret_event_valid <= read_valid_q;
      ret_event_tid <= read_tid_q;
      ret_event_slots <= live_count;
      ret_event_int_free <= int_count;
      ret_event_fp_free <= fp_count;
    end
  end

endmodule
