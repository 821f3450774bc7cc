// Khella-DU: SMT thread steering and dispatch
module khella_du
  import kdu_pkg::*;
#(
  parameter int PREGS = 192,
  localparam int TAG_W = $clog2(PREGS)
) (
  // Clocks, resets, test
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cfg_clk,
  input  logic                 cfg_rst_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out,

  // Decode
  input  logic                 dec_valid,
  input  logic [1:0]           dec_tid,
  input  logic [3:0]           dec_lane_valid,
  input  logic [255:0]         dec_uop,
  output logic [27:0]          dec_credit_count,

  // Fetch steering
  output logic [3:0]           fetch_tid,
  output logic [1:0]           fetch_valid,
  input  logic [1:0]           fetch_done_valid,
  input  logic [3:0]           fetch_done_tid,
  input  logic [5:0]           fetch_done_count,

  // Rename/map
  output logic [3:0]           ren_valid,
  output logic [1:0]           ren_tid,
  output logic [255:0]         ren_uop,
  output logic [4*TAG_W-1:0]   ren_tag,
  output logic [31:0]          ren_rob,
  input  logic [4*TAG_W-1:0]   ren_old_tag,

  // Issue-queue credits
  input  logic [15:0]          iq_credit_count,

  // Completion
  input  logic [7:0]           cmp_valid,
  input  logic [63:0]          cmp_rob,
  input  logic [31:0]          cmp_exc,

  // Retire
  output logic [3:0]           ret_valid,
  output logic [1:0]           ret_tid,
  output logic [63:0]          ret_pc_offset,
  output logic [27:0]          ret_arch,
  output logic [4*TAG_W-1:0]   ret_tag,
  output logic [4*TAG_W-1:0]   ret_old_tag,
  output logic [15:0]          ret_exc,

  // Miss and branch events, flush
  input  logic [3:0]           evt_l1d_miss,
  input  logic [3:0]           evt_l2_miss,
  input  logic [15:0]          evt_lcb_count,
  input  logic                 evt_flush_valid,
  input  logic [1:0]           evt_flush_tid,
  input  logic [7:0]           evt_flush_rob,
  input  logic                 evt_flush_all,
  input  logic [3:0]           evt_flush_drained,
  output logic [3:0]           evt_flush_req,

  // Register port, on cfg_clk
  input  logic                 cfg_req,
  input  logic                 cfg_write,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic cfg_reset_n;
  logic core_up;

  kdu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  kdu_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_reset_n)
  );

  // The register port watches the core reset on its own clock
  kdu_reset_sync u_core_up_sync (
    .clk       (cfg_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_up)
  );

  // Input registers
  logic                       dec_valid_q;
  logic [TID_W-1:0]           dec_tid_q;
  logic [LANES-1:0]           dec_lane_valid_q;
  logic [LANES*UOP_W-1:0]     dec_uop_q;
  logic [1:0]                 fetch_done_valid_q;
  logic [3:0]                 fetch_done_tid_q;
  logic [5:0]                 fetch_done_count_q;
  logic [LANES*TAG_W-1:0]     ren_old_tag_q;
  logic [THREADS*4-1:0]       iq_credit_count_q;
  logic [CMP_PORTS-1:0]       cmp_valid_q;
  logic [CMP_PORTS*ROB_TAG_W-1:0] cmp_rob_q;
  logic [CMP_PORTS*EXC_W-1:0] cmp_exc_q;
  logic [THREADS-1:0]         l1d_miss_q;
  logic [THREADS-1:0]         l2_miss_q;
  logic [THREADS*4-1:0]       lcb_count_q;
  logic                       flush_valid_q;
  logic [TID_W-1:0]           flush_tid_q;
  logic [ROB_TAG_W-1:0]       flush_rob_q;
  logic                       flush_all_q;
  logic [THREADS-1:0]         flush_drained_q;

  // The input registers stay in reset for one edge more than the rest of the core, so that
  // the first cycle that takes inputs is the one in which the credits are granted.
  logic inputs_open;

  always_ff @(posedge clk) begin
    inputs_open <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || !inputs_open) begin
      dec_valid_q <= 1'b0;
      dec_tid_q <= '0;
      dec_lane_valid_q <= '0;
      dec_uop_q <= '0;
      fetch_done_valid_q <= '0;
      fetch_done_tid_q <= '0;
      fetch_done_count_q <= '0;
      ren_old_tag_q <= '0;
      iq_credit_count_q <= '0;
      cmp_valid_q <= '0;
      cmp_rob_q <= '0;
      cmp_exc_q <= '0;
      l1d_miss_q <= '0;
      l2_miss_q <= '0;
      lcb_count_q <= '0;
      flush_valid_q <= 1'b0;
      flush_tid_q <= '0;
      flush_rob_q <= '0;
      flush_all_q <= 1'b0;
      flush_drained_q <= '0;
    end else begin
      dec_valid_q <= dec_valid;
      dec_tid_q <= dec_tid;
      dec_lane_valid_q <= dec_lane_valid;
      dec_uop_q <= dec_uop;
      fetch_done_valid_q <= fetch_done_valid;
      fetch_done_tid_q <= fetch_done_tid;
      fetch_done_count_q <= fetch_done_count;
      ren_old_tag_q <= ren_old_tag;
      iq_credit_count_q <= iq_credit_count;
      cmp_valid_q <= cmp_valid;
      cmp_rob_q <= cmp_rob;
      cmp_exc_q <= cmp_exc;
      l1d_miss_q <= evt_l1d_miss;
      l2_miss_q <= evt_l2_miss;
      lcb_count_q <= evt_lcb_count;
      flush_valid_q <= evt_flush_valid;
      flush_tid_q <= evt_flush_tid;
      flush_rob_q <= evt_flush_rob;
      flush_all_q <= evt_flush_all;
      flush_drained_q <= evt_flush_drained;
    end
  end

  // Front end to back end
  logic                       alloc_valid;
  logic [TID_W-1:0]           alloc_tid;
  logic [2:0]                 alloc_count;
  logic [2:0]                 alloc_int_pop;
  logic [2:0]                 alloc_fp_pop;
  logic                       rob_wr_valid;
  logic [LANES-1:0]           rob_wr_lane_valid;
  logic [LANES*ROB_TAG_W-1:0] rob_wr_rob;
  logic [LANES*64-1:0]        rob_wr_word;

  // Back end to front end
  logic [THREADS*3-1:0]       rob_tail_free;
  logic [THREADS*LANES*ROB_TAG_W-1:0] rob_next_tag;
  logic [ROW_W:0]             rob_rows_free;
  logic [LANES*TAG_W-1:0]     fl_int_tag;
  logic [LANES*TAG_W-1:0]     fl_fp_tag;
  logic [8:0]                 fl_int_count;
  logic [8:0]                 fl_fp_count;
  logic                       ret_event_valid;
  logic [TID_W-1:0]           ret_event_tid;
  logic [2:0]                 ret_event_slots;
  logic [2:0]                 ret_event_int_free;
  logic [2:0]                 ret_event_fp_free;

  // Front end internal
  logic [THREADS*3-1:0]       summary_count;
  logic [THREADS*8-1:0]       summary_class;
  logic [THREADS*2-1:0]       head_slot;
  logic [LANES*UOP_W-1:0]     bank_data;
  logic [THREADS*3-1:0]       room_iq;
  logic [THREADS*3-1:0]       room_int;
  logic [THREADS*3-1:0]       room_fp;
  logic [THREADS*3-1:0]       room_row;
  logic [THREADS-1:0]         pick;
  logic [THREADS*3-1:0]       take_count;
  logic [THREADS*3-1:0]       take_int;
  logic [THREADS*3-1:0]       take_fp;
  logic [THREADS-1:0]         take_row;
  logic                       group_valid;
  logic [TID_W-1:0]           group_tid;
  logic [2:0]                 group_count;
  logic                       kill_valid;
  logic [TID_W-1:0]           kill_tid;
  logic [3:0]                 kill_count;

  logic [THREADS-1:0]         thread_enable;
  logic [THREADS*4-1:0]       lcb_threshold;
  logic [THREADS*7-1:0]       iq_reserve;
  logic [THREADS*7-1:0]       iq_cap;
  logic [THREADS*9-1:0]       int_reserve;
  logic [THREADS*9-1:0]       int_cap;
  logic [THREADS*9-1:0]       fp_reserve;
  logic [THREADS*9-1:0]       fp_cap;
  logic [THREADS*7-1:0]       row_reserve;
  logic [THREADS*7-1:0]       row_cap;
  logic [THREADS*7-1:0]       iq_use;
  logic [THREADS*9-1:0]       int_use;
  logic [THREADS*9-1:0]       fp_use;
  logic [THREADS*7-1:0]       row_use;

  logic                       access_write;
  logic [7:0]                 access_address;
  logic [31:0]                access_write_data;
  logic [31:0]                access_read_data;

  // Back end internal
  logic [LANES-1:0]           int_free_valid;
  logic [LANES-1:0]           fp_free_valid;
  logic [LANES*TAG_W-1:0]     free_tag;
  logic [TAG_W-1:0]           int_free_count;
  logic [TAG_W-1:0]           fp_free_count;
  logic [ROW_W-1:0]           rob_spare_row;
  logic                       rob_spare_valid;
  logic                       row_alloc_valid;
  logic [TID_W-1:0]           row_alloc_tid;
  logic [THREADS-1:0]         row_release;

  logic [ROB_ROWS*SLOTS-1:0]  slot_ok;
  logic [ROB_ROWS*SLOTS-1:0]  slot_stop;
  logic [ROB_ROWS*SLOTS-1:0]  slot_squashed;
  logic [ROB_ROWS*SLOTS-1:0]  slot_hold;
  logic [ROB_ROWS*SLOTS*EXC_W-1:0] slot_exc;
  logic [THREADS-1:0]         head_valid;
  logic [THREADS*ROW_W-1:0]   head_row;
  logic [THREADS*2-1:0]       rob_head_slot;
  logic [THREADS-1:0]         second_valid;
  logic [THREADS*ROW_W-1:0]   second_row;
  logic [THREADS-1:0]         retire_block;
  logic [THREADS-1:0]         retire_pick;
  logic [THREADS*3-1:0]       retire_count;
  logic [THREADS-1:0]         retire_stop;
  logic [SLOTS-1:0]           clear_valid;
  logic [SLOTS*ROW_W-1:0]     clear_row;
  logic                       hold_res_valid;
  logic [TID_W-1:0]           hold_res_tid;
  logic                       hold_res_fault;
  logic                       hold_res_branch;
  logic [ROB_TAG_W-1:0]       hold_res_tag;
  logic                       bank_rd_en;
  logic [SLOTS*ROW_W-1:0]     bank_rd_row;
  logic [SLOTS*64-1:0]        bank_rd_data;

  // Micro-op queue
  kdu_uop_queue u_uop_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .dec_valid        (dec_valid_q),
    .dec_tid          (dec_tid_q),
    .dec_lane_valid   (dec_lane_valid_q),
    .dec_uop          (dec_uop_q),
    .flush_valid      (flush_valid_q),
    .flush_tid        (flush_tid_q),
    .pop_valid        (alloc_valid),
    .pop_tid          (alloc_tid),
    .pop_count        (alloc_count),
    .summary_count    (summary_count),
    .summary_class    (summary_class),
    .head_slot        (head_slot),
    .bank_data        (bank_data),
    .dec_credit_count (dec_credit_count)
  );

  // Dispatch
  kdu_dispatch #(
    .PREGS (PREGS)
  ) u_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .summary_count     (summary_count),
    .summary_class     (summary_class),
    .head_slot         (head_slot),
    .bank_data         (bank_data),
    .room_iq           (room_iq),
    .room_int          (room_int),
    .room_fp           (room_fp),
    .room_row          (room_row),
    .thread_enable     (thread_enable),
    .rob_tail_free     (rob_tail_free),
    .rob_next_tag      (rob_next_tag),
    .rob_rows_free     (rob_rows_free),
    .fl_int_tag        (fl_int_tag),
    .fl_fp_tag         (fl_fp_tag),
    .fl_int_count      (fl_int_count),
    .fl_fp_count       (fl_fp_count),
    .flush_valid       (flush_valid_q),
    .flush_tid         (flush_tid_q),
    .old_tag           (ren_old_tag_q),
    .alloc_valid       (alloc_valid),
    .alloc_tid         (alloc_tid),
    .alloc_count       (alloc_count),
    .alloc_int_pop     (alloc_int_pop),
    .alloc_fp_pop      (alloc_fp_pop),
    .pick              (pick),
    .take_count        (take_count),
    .take_int          (take_int),
    .take_fp           (take_fp),
    .take_row          (take_row),
    .group_valid       (group_valid),
    .group_tid         (group_tid),
    .group_count       (group_count),
    .kill_valid        (kill_valid),
    .kill_tid          (kill_tid),
    .kill_count        (kill_count),
    .ren_valid         (ren_valid),
    .ren_tid           (ren_tid),
    .ren_uop           (ren_uop),
    .ren_tag           (ren_tag),
    .ren_rob           (ren_rob),
    .rob_wr_valid      (rob_wr_valid),
    .rob_wr_lane_valid (rob_wr_lane_valid),
    .rob_wr_rob        (rob_wr_rob),
    .rob_wr_word       (rob_wr_word)
  );

  // Resource accounting
  kdu_share #(
    .PREGS (PREGS)
  ) u_share (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .iq_reserve         (iq_reserve),
    .iq_cap             (iq_cap),
    .int_reserve        (int_reserve),
    .int_cap            (int_cap),
    .fp_reserve         (fp_reserve),
    .fp_cap             (fp_cap),
    .row_reserve        (row_reserve),
    .row_cap            (row_cap),
    .pick               (pick),
    .take_count         (take_count),
    .take_int           (take_int),
    .take_fp            (take_fp),
    .take_row           (take_row),
    .iq_credit          (iq_credit_count_q),
    .kill_valid         (kill_valid),
    .kill_tid           (kill_tid),
    .kill_count         (kill_count),
    .ret_event_valid    (ret_event_valid),
    .ret_event_tid      (ret_event_tid),
    .ret_event_int_free (ret_event_int_free),
    .ret_event_fp_free  (ret_event_fp_free),
    .row_release        (row_release),
    .l2_miss            (l2_miss_q),
    .room_iq            (room_iq),
    .room_int           (room_int),
    .room_fp            (room_fp),
    .room_row           (room_row),
    .flush_req          (evt_flush_req),
    .iq_use             (iq_use),
    .int_use            (int_use),
    .fp_use             (fp_use),
    .row_use            (row_use)
  );

  // Fetch thread selector
  kdu_thread_select u_thread_select (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fetch_done_valid (fetch_done_valid_q),
    .fetch_done_tid   (fetch_done_tid_q),
    .fetch_done_count (fetch_done_count_q),
    .group_valid      (group_valid),
    .group_tid        (group_tid),
    .group_count      (group_count),
    .ret_event_valid  (ret_event_valid),
    .ret_event_tid    (ret_event_tid),
    .ret_event_slots  (ret_event_slots),
    .flush_valid      (flush_valid_q),
    .flush_tid        (flush_tid_q),
    .l1d_miss         (l1d_miss_q),
    .l2_miss          (l2_miss_q),
    .lcb_count        (lcb_count_q),
    .thread_enable    (thread_enable),
    .lcb_threshold    (lcb_threshold),
    .fetch_tid        (fetch_tid),
    .fetch_valid      (fetch_valid)
  );

  // Register port and configuration
  kdu_cfg_port u_cfg_port (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_reset_n),
    .core_up           (core_up),
    .scan_en           (scan_en),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  kdu_cfg_regs #(
    .PREGS (PREGS)
  ) u_cfg_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write_valid    (access_write),
    .address        (access_address),
    .write_data     (access_write_data),
    .read_data      (access_read_data),
    .iq_use         (iq_use),
    .int_use        (int_use),
    .fp_use         (fp_use),
    .row_use        (row_use),
    .int_free_count (fl_int_count),
    .fp_free_count  (fl_fp_count),
    .thread_enable  (thread_enable),
    .lcb_threshold  (lcb_threshold),
    .iq_reserve     (iq_reserve),
    .iq_cap         (iq_cap),
    .int_reserve    (int_reserve),
    .int_cap        (int_cap),
    .fp_reserve     (fp_reserve),
    .fp_cap         (fp_cap),
    .row_reserve    (row_reserve),
    .row_cap        (row_cap)
  );

  // Free lists, ROB and retire
  assign fl_int_count = 9'(int_free_count);
  assign fl_fp_count = 9'(fp_free_count);

  kdu_free_list #(
    .PREGS (PREGS)
  ) u_int_free_list (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .pop_valid  (alloc_valid),
    .pop_count  (alloc_int_pop),
    .push_valid (int_free_valid),
    .push_tag   (free_tag),
    .free_tag   (fl_int_tag),
    .free_count (int_free_count)
  );

  kdu_free_list #(
    .PREGS (PREGS)
  ) u_fp_free_list (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .pop_valid  (alloc_valid),
    .pop_count  (alloc_fp_pop),
    .push_valid (fp_free_valid),
    .push_tag   (free_tag),
    .free_tag   (fl_fp_tag),
    .free_count (fp_free_count)
  );

  kdu_rob u_rob (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .alloc_valid       (alloc_valid),
    .alloc_tid         (alloc_tid),
    .alloc_count       (alloc_count),
    .rob_tail_free     (rob_tail_free),
    .rob_next_tag      (rob_next_tag),
    .rob_spare_row     (rob_spare_row),
    .rob_spare_valid   (rob_spare_valid),
    .rob_rows_free     (rob_rows_free),
    .rob_wr_valid      (rob_wr_valid),
    .rob_wr_lane_valid (rob_wr_lane_valid),
    .rob_wr_rob        (rob_wr_rob),
    .rob_wr_word       (rob_wr_word),
    .flush_valid       (flush_valid_q),
    .flush_tid         (flush_tid_q),
    .flush_rob         (flush_rob_q),
    .flush_all         (flush_all_q),
    .flush_drained     (flush_drained_q),
    .cmp_valid         (cmp_valid_q),
    .cmp_rob           (cmp_rob_q),
    .cmp_exc           (cmp_exc_q),
    .slot_ok           (slot_ok),
    .slot_stop         (slot_stop),
    .slot_squashed     (slot_squashed),
    .slot_hold         (slot_hold),
    .slot_exc          (slot_exc),
    .head_valid        (head_valid),
    .head_row          (head_row),
    .head_slot         (rob_head_slot),
    .second_valid      (second_valid),
    .second_row        (second_row),
    .retire_block      (retire_block),
    .retire_pick       (retire_pick),
    .retire_count      (retire_count),
    .retire_stop       (retire_stop),
    .clear_valid       (clear_valid),
    .clear_row         (clear_row),
    .hold_res_valid    (hold_res_valid),
    .hold_res_tid      (hold_res_tid),
    .hold_res_fault    (hold_res_fault),
    .hold_res_branch   (hold_res_branch),
    .hold_res_tag      (hold_res_tag),
    .bank_rd_en        (bank_rd_en),
    .bank_rd_row       (bank_rd_row),
    .bank_rd_data      (bank_rd_data),
    .row_alloc_valid   (row_alloc_valid),
    .row_alloc_tid     (row_alloc_tid),
    .row_release       (row_release)
  );

  kdu_retire #(
    .PREGS (PREGS)
  ) u_retire (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .slot_ok            (slot_ok),
    .slot_stop          (slot_stop),
    .slot_squashed      (slot_squashed),
    .slot_hold          (slot_hold),
    .slot_exc           (slot_exc),
    .head_valid         (head_valid),
    .head_row           (head_row),
    .head_slot          (rob_head_slot),
    .second_valid       (second_valid),
    .second_row         (second_row),
    .retire_block       (retire_block),
    .retire_pick        (retire_pick),
    .retire_count       (retire_count),
    .retire_stop        (retire_stop),
    .clear_valid        (clear_valid),
    .clear_row          (clear_row),
    .hold_res_valid     (hold_res_valid),
    .hold_res_tid       (hold_res_tid),
    .hold_res_fault     (hold_res_fault),
    .hold_res_branch    (hold_res_branch),
    .hold_res_tag       (hold_res_tag),
    .bank_rd_en         (bank_rd_en),
    .bank_rd_row        (bank_rd_row),
    .bank_rd_data       (bank_rd_data),
    .ret_valid          (ret_valid),
    .ret_tid            (ret_tid),
    .ret_pc_offset      (ret_pc_offset),
    .ret_arch           (ret_arch),
    .ret_tag            (ret_tag),
    .ret_old_tag        (ret_old_tag),
    .ret_exc            (ret_exc),
    .int_free_valid     (int_free_valid),
    .fp_free_valid      (fp_free_valid),
    .free_tag           (free_tag),
    .ret_event_valid    (ret_event_valid),
    .ret_event_tid      (ret_event_tid),
    .ret_event_slots    (ret_event_slots),
    .ret_event_int_free (ret_event_int_free),
    .ret_event_fp_free  (ret_event_fp_free)
  );

  // The share count charges a row when a group needs more slots than the tail row has
  // left, which must be exactly when the ROB spills into a new row
  logic             row_charge;
  logic [TID_W-1:0] row_charge_tid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      row_charge <= 1'b0;
      row_charge_tid <= '0;
    end else begin
      row_charge <= alloc_valid && take_row[alloc_tid];
      row_charge_tid <= alloc_tid;
    end
  end

  // Checks wait until a reset has reached the core. In a two-state simulation the flops,
  // the synchronizer included, power up at random, so the port level covers the first edge.
  logic reset_seen;
  logic checks_on;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !core_rst_n;
  end

  assign checks_on = rst_n && core_rst_n && reset_seen;

  assert property (@(posedge clk) disable iff (!checks_on)
    row_alloc_valid == row_charge && (!row_charge || row_alloc_tid == row_charge_tid));
  assert property (@(posedge clk) disable iff (!checks_on) rob_spare_valid == (rob_rows_free != '0));

endmodule
