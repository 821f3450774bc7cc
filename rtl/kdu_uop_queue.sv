// Micro-op queue. Each thread owns 64 entries spread over four banks, so micro-op k of a
// thread sits in bank k mod 4 at word {thread, (k / 4) mod 16} and any four consecutive
// entries hit four different banks. Destination classes are kept in a flop sideband, and
// a registered summary of each thread's next four entries lets dispatch decide without
// touching the banks. The summary is built for every possible pop count early in the
// cycle and the real count only picks one of them at the end, because the count is the
// D0 decision itself.
module kdu_uop_queue
  import kdu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Decode bundle from the input registers
  input  logic                    dec_valid,
  input  logic [TID_W-1:0]        dec_tid,
  input  logic [LANES-1:0]        dec_lane_valid,
  input  logic [LANES*UOP_W-1:0]  dec_uop,

  // Flush from the input registers
  input  logic                    flush_valid,
  input  logic [TID_W-1:0]        flush_tid,

  // D0 pop
  input  logic                    pop_valid,
  input  logic [TID_W-1:0]        pop_tid,
  input  logic [2:0]              pop_count,

  // Next four entries of each thread
  output logic [THREADS*3-1:0]    summary_count,
  output logic [THREADS*8-1:0]    summary_class,
  output logic [THREADS*2-1:0]    head_slot,

  // Raw bank read data, bank b at [64b +: 64]
  output logic [LANES*UOP_W-1:0]  bank_data,

  output logic [THREADS*7-1:0]    dec_credit_count
);

  localparam int ROWS = QUEUE_DEPTH / LANES;

  logic [QPTR_W:0] head [THREADS];
  logic [QPTR_W:0] tail [THREADS];
  logic [2*ROWS-1:0] sideband [THREADS][LANES];
  logic [2:0]      count_q [THREADS];
  logic [7:0]      class_q [THREADS];
  logic            credit_init;

  // Bundle decode
  logic [2:0]      write_count;
  logic            accept;
  logic [1:0]      lane_class [LANES];

  always_comb begin
    if (dec_lane_valid[3]) begin
      write_count = 3'd4;
    end else if (dec_lane_valid[2]) begin
      write_count = 3'd3;
    end else if (dec_lane_valid[1]) begin
      write_count = 3'd2;
    end else begin
      write_count = {2'b00, dec_lane_valid[0]};
    end
  end

  assign accept = dec_valid && !(flush_valid && flush_tid == dec_tid);

  // Class 3 is stored as no destination
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_class[lane] = dec_uop[lane*UOP_W+UOP_CLASS_LO +: UOP_CLASS_HI-UOP_CLASS_LO+1];
      if (lane_class[lane] == 2'd3) begin
        lane_class[lane] = CLASS_NONE;
      end
    end
  end

  // Bank write side
  logic [QPTR_W-1:0] write_tail;
  logic [LANES-1:0] bank_write;
  logic [5:0]       write_addr [LANES];
  logic [UOP_W-1:0] write_data [LANES];
  logic [1:0]       write_class [LANES];
  logic [3:0]       write_row [LANES];

  assign write_tail = tail[dec_tid][QPTR_W-1:0];

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      logic [1:0] lane;
      lane = 2'(bank) - write_tail[1:0];
      write_row[bank] = write_tail[5:2] + 4'((bank < int'(write_tail[1:0])) ? 1 : 0);
      bank_write[bank] = accept && dec_lane_valid[lane];
      write_addr[bank] = {dec_tid, write_row[bank]};
      write_data[bank] = dec_uop[lane*UOP_W +: UOP_W];
      write_class[bank] = lane_class[lane];
    end
  end

  // Bank read side, addressed by the D0 choice
  logic [5:0] read_addr [LANES];

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      logic [QPTR_W-1:0] read_head;
      read_head = head[pop_tid][QPTR_W-1:0];
      read_addr[bank] = {pop_tid, read_head[5:2] + 4'((bank < int'(read_head[1:0])) ? 1 : 0)};
    end
  end

  // Banks
  kdu_ram_64x64 u_bank_0 (
    .clk     (clk),
    .wr_en   (bank_write[0]),
    .wr_addr (write_addr[0]),
    .wr_data (write_data[0]),
    .rd_en   (pop_valid),
    .rd_addr (read_addr[0]),
    .rd_data (bank_data[0*UOP_W +: UOP_W])
  );

  kdu_ram_64x64 u_bank_1 (
    .clk     (clk),
    .wr_en   (bank_write[1]),
    .wr_addr (write_addr[1]),
    .wr_data (write_data[1]),
    .rd_en   (pop_valid),
    .rd_addr (read_addr[1]),
    .rd_data (bank_data[1*UOP_W +: UOP_W])
  );

  kdu_ram_64x64 u_bank_2 (
    .clk     (clk),
    .wr_en   (bank_write[2]),
    .wr_addr (write_addr[2]),
    .wr_data (write_data[2]),
    .rd_en   (pop_valid),
    .rd_addr (read_addr[2]),
    .rd_data (bank_data[2*UOP_W +: UOP_W])
  );

  kdu_ram_64x64 u_bank_3 (
    .clk     (clk),
    .wr_en   (bank_write[3]),
    .wr_addr (write_addr[3]),
    .wr_data (write_data[3]),
    .rd_en   (pop_valid),
    .rd_addr (read_addr[3]),
    .rd_data (bank_data[3*UOP_W +: UOP_W])
  );

  // Class sideband, one clock gate per thread and bank
  for (genvar thread = 0; thread < THREADS; thread++) begin : gen_side_thread
    for (genvar bank = 0; bank < LANES; bank++) begin : gen_side_bank
      logic side_clk;
      logic [2*ROWS-1:0] rows;

      kdu_clock_gate u_side_gate (
        .clk         (clk),
        .enable      (bank_write[bank] && dec_tid == TID_W'(thread)),
        .test_enable (scan_en),
        .gated_clk   (side_clk)
      );

      always_ff @(posedge side_clk) begin
        for (int row = 0; row < ROWS; row++) begin
          if (write_row[bank] == 4'(row)) begin
            rows[row*2 +: 2] <= write_class[bank];
          end
        end
      end

      assign sideband[thread][bank] = rows;
    end
  end

  // Per-thread pointers, summary and credits
  for (genvar thread = 0; thread < THREADS; thread++) begin : gen_thread
    logic [QPTR_W:0] occupancy;
    logic [3:0]      near_count;
    logic            flush_hit;
    logic            incoming;
    logic [2:0]      incoming_count;
    logic [2:0]      pop_here;
    logic [1:0]      near_rows [LANES][3];
    logic [1:0]      near_class [8];
    logic [7:0]      window [5];
    logic [2:0]      window_count [5];
    logic [6:0]      credit_next;

    assign occupancy = tail[thread] - head[thread];
    assign near_count = (occupancy > 7'd8) ? 4'd8 : occupancy[3:0];
    assign flush_hit = flush_valid && flush_tid == TID_W'(thread);
    assign incoming = dec_valid && dec_tid == TID_W'(thread);
    assign incoming_count = (accept && incoming) ? write_count : 3'd0;
    assign pop_here = (pop_valid && pop_tid == TID_W'(thread)) ? pop_count : 3'd0;

    // Sideband rows at the head, the next one and the one after
    always_comb begin
      for (int bank = 0; bank < LANES; bank++) begin
        for (int step = 0; step < 3; step++) begin
          logic [3:0] row;
          row = head[thread][5:2] + 4'(step);
          near_rows[bank][step] = sideband[thread][bank][row*2 +: 2];
        end
      end
      for (int offset = 0; offset < 8; offset++) begin
        logic [3:0] position;
        position = 4'(head[thread][1:0]) + 4'(offset);
        near_class[offset] = near_rows[position[1:0]][position[3:2]];
      end
    end

    // Windows for each pop count, with entries past the tail taken from the bundle being written
    always_comb begin
      for (int pop = 0; pop <= LANES; pop++) begin
        logic [3:0] remaining;
        logic [3:0] total;
        remaining = near_count - 4'(pop);
        total = 4'(occupancy > 7'd8 ? 7'd8 : occupancy) - 4'(pop) + 4'(incoming_count);
        window_count[pop] = (total > 4'd4) ? 3'd4 : total[2:0];
        for (int slot = 0; slot < LANES; slot++) begin
          logic [3:0] lane;
          lane = 4'(slot) - remaining;
          if (4'(slot) < remaining) begin
            window[pop][slot*2 +: 2] = near_class[pop+slot];
          end else if (lane < 4'd4) begin
            window[pop][slot*2 +: 2] = lane_class[lane[1:0]];
          end else begin
            window[pop][slot*2 +: 2] = CLASS_NONE;
          end
        end
      end
    end

    // Credits back to decode
    always_comb begin
      credit_next = 7'(pop_here);
      if (flush_hit) begin
        credit_next = occupancy + ((dec_valid && dec_tid == TID_W'(thread)) ? 7'(write_count) : 7'd0);
      end
      if (credit_init) begin
        credit_next = 7'(QUEUE_DEPTH);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head[thread] <= '0;
        tail[thread] <= '0;
        count_q[thread] <= '0;
        class_q[thread] <= '0;
        dec_credit_count[thread*7 +: 7] <= '0;
      end else begin
        tail[thread] <= tail[thread] + 7'(incoming_count);
        if (flush_hit) begin
          head[thread] <= tail[thread];
          count_q[thread] <= '0;
        end else begin
          head[thread] <= head[thread] + 7'(pop_here);
          count_q[thread] <= window_count[pop_here];
        end
        class_q[thread] <= window[pop_here];
        dec_credit_count[thread*7 +: 7] <= credit_next;
      end
    end

    assign summary_count[thread*3 +: 3] = count_q[thread];
    assign summary_class[thread*8 +: 8] = class_q[thread];
    assign head_slot[thread*2 +: 2] = head[thread][1:0];
  end

  // Decode gets its 64 credits per thread in the first cycle out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_init <= 1'b1;
    end else begin
      credit_init <= 1'b0;
    end
  end

endmodule
