`timescale 1ns/1ps
// Control outputs of khella_du stay known from reset on, with idle data inputs left unknown
module xcheck_bench;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;

  // Both resets are asserted before the first clock edge
  initial begin
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  always #0.625 clk = ~clk;

  initial begin
    #3.7;
    forever #5 cfg_clk = ~cfg_clk;
  end

  // Ports, with tag buses wide enough for any PREGS
  // Data inputs are unknown whenever their valid is low
  logic         dec_valid = 1'b0;
  logic [1:0]   dec_tid = 'x;
  logic [3:0]   dec_lane_valid = '0;
  logic [255:0] dec_uop;
  wire  [27:0]  dec_credit_count;
  wire  [3:0]   fetch_tid;
  wire  [1:0]   fetch_valid;
  logic [1:0]   fetch_done_valid = '0;
  logic [3:0]   fetch_done_tid = 'x;
  logic [5:0]   fetch_done_count = 'x;
  wire  [3:0]   ren_valid;
  wire  [1:0]   ren_tid;
  wire  [255:0] ren_uop;
  wire  [35:0]  ren_tag;
  wire  [31:0]  ren_rob;
  logic [35:0]  ren_old_tag = 'x;
  logic [15:0]  iq_credit_count = '0;
  logic [7:0]   cmp_valid = '0;
  logic [63:0]  cmp_rob = 'x;
  logic [31:0]  cmp_exc = 'x;
  wire  [3:0]   ret_valid;
  wire  [1:0]   ret_tid;
  wire  [63:0]  ret_pc_offset;
  wire  [27:0]  ret_arch;
  wire  [35:0]  ret_tag;
  wire  [35:0]  ret_old_tag;
  wire  [15:0]  ret_exc;
  logic [3:0]   evt_l1d_miss = '0;
  logic [3:0]   evt_l2_miss = '0;
  logic [15:0]  evt_lcb_count = '0;
  logic         evt_flush_valid = 1'b0;
  logic [1:0]   evt_flush_tid = 'x;
  logic [7:0]   evt_flush_rob = 'x;
  logic         evt_flush_all = 1'bx;
  logic [3:0]   evt_flush_drained = '1;
  wire  [3:0]   evt_flush_req;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'bx;
  logic [7:0]   cfg_addr = 'x;
  logic [31:0]  cfg_wdata = 'x;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [15:0]  scan_out;

  // A netlist has its PREGS built in, and the RTL takes the build's value
`ifdef XCHECK_NETLIST
`define XCHECK_PARAMETERS
`else
`define XCHECK_PARAMETERS #(.PREGS(`XCHECK_PREGS))
`endif

  khella_du `XCHECK_PARAMETERS dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out),
    .dec_valid         (dec_valid),
    .dec_tid           (dec_tid),
    .dec_lane_valid    (dec_lane_valid),
    .dec_uop           (dec_uop),
    .dec_credit_count  (dec_credit_count),
    .fetch_tid         (fetch_tid),
    .fetch_valid       (fetch_valid),
    .fetch_done_valid  (fetch_done_valid),
    .fetch_done_tid    (fetch_done_tid),
    .fetch_done_count  (fetch_done_count),
    .ren_valid         (ren_valid),
    .ren_tid           (ren_tid),
    .ren_uop           (ren_uop),
    .ren_tag           (ren_tag),
    .ren_rob           (ren_rob),
    .ren_old_tag       (ren_old_tag),
    .iq_credit_count   (iq_credit_count),
    .cmp_valid         (cmp_valid),
    .cmp_rob           (cmp_rob),
    .cmp_exc           (cmp_exc),
    .ret_valid         (ret_valid),
    .ret_tid           (ret_tid),
    .ret_pc_offset     (ret_pc_offset),
    .ret_arch          (ret_arch),
    .ret_tag           (ret_tag),
    .ret_old_tag       (ret_old_tag),
    .ret_exc           (ret_exc),
    .evt_l1d_miss      (evt_l1d_miss),
    .evt_l2_miss       (evt_l2_miss),
    .evt_lcb_count     (evt_lcb_count),
    .evt_flush_valid   (evt_flush_valid),
    .evt_flush_tid     (evt_flush_tid),
    .evt_flush_rob     (evt_flush_rob),
    .evt_flush_all     (evt_flush_all),
    .evt_flush_drained (evt_flush_drained),
    .evt_flush_req     (evt_flush_req),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata)
  );

  // Checks start once each reset has been low for four cycles of its clock
  logic core_checked = 1'b0;
  logic port_checked = 1'b0;
  int core_cycles = 0;
  int port_cycles = 0;
  int unknown = 0;
  int groups = 0;
  int retired = 0;
  int answers = 0;

  task automatic report(string name, string value);
    unknown++;
    if (unknown <= 20) $display("XCHECK unknown %s = %s at %0t", name, value, $time);
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_cycles++;
      if ($isunknown(dec_credit_count)) report("dec_credit_count", $sformatf("%h", dec_credit_count));
      if ($isunknown(fetch_valid)) report("fetch_valid", $sformatf("%b", fetch_valid));
      if ($isunknown(fetch_tid)) report("fetch_tid", $sformatf("%b", fetch_tid));
      if ($isunknown(ren_valid)) report("ren_valid", $sformatf("%b", ren_valid));
      if (ren_valid !== '0 && $isunknown(ren_tid)) report("ren_tid", $sformatf("%b", ren_tid));
      if ($isunknown(ret_valid)) report("ret_valid", $sformatf("%b", ret_valid));
      if (ret_valid !== '0 && $isunknown(ret_tid)) report("ret_tid", $sformatf("%b", ret_tid));
      if ($isunknown(evt_flush_req)) report("evt_flush_req", $sformatf("%b", evt_flush_req));
    end
  end

  always @(negedge cfg_clk) begin
    if (port_checked) begin
      port_cycles++;
      if ($isunknown(cfg_ack)) report("cfg_ack", $sformatf("%b", cfg_ack));
    end
  end

  // One bundle of four integer micro-ops on thread 0, then its completions
  logic [31:0] rob_tags;
  logic [3:0]  last_group;
  int          tag_width;

  initial begin
    dec_uop = 'x;
    tag_width = $bits(dut.ren_tag) / 4;

    // Both resets, with idle ports
    repeat (4) @(posedge cfg_clk);
    port_checked = 1'b1;
    repeat (4) @(posedge clk);
    core_checked = 1'b1;
    repeat (2) @(posedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    @(negedge clk);
    dec_valid = 1'b1;
    dec_tid = 2'd0;
    dec_lane_valid = 4'b1111;
    for (int lane = 0; lane < 4; lane++) begin
      dec_uop[64*lane +: 64] = {2'd1, 5'(lane + 3), 41'd0, 16'(16'h0100 + lane)};
    end
    @(negedge clk);
    dec_valid = 1'b0;
    dec_tid = 'x;
    dec_lane_valid = '0;
    dec_uop = 'x;

    // Old tags one cycle after the group, completions two cycles later
    fork
      begin
        for (int cycle = 0; cycle < 40 && groups == 0; cycle++) begin
          @(negedge clk);
          if (ren_valid !== '0) begin
            groups++;
            last_group = ren_valid;
            rob_tags = ren_rob;
          end
        end
        @(negedge clk);
        ren_old_tag = '0;
        for (int lane = 0; lane < 4; lane++) ren_old_tag[tag_width*lane +: 4] = 4'(lane + 3);
        @(negedge clk);
        ren_old_tag = 'x;
        @(negedge clk);
        for (int lane = 0; lane < 4; lane++) begin
          cmp_valid[lane] = last_group[lane];
          cmp_rob[8*lane +: 8] = rob_tags[8*lane +: 8];
          cmp_exc[4*lane +: 4] = 4'd0;
        end
        @(negedge clk);
        cmp_valid = '0;
        cmp_rob = 'x;
        cmp_exc = 'x;
        for (int cycle = 0; cycle < 40; cycle++) begin
          @(negedge clk);
          if (ret_valid !== '0) retired++;
        end
      end

      // A register read of the identifier during the traffic
      begin
        @(negedge cfg_clk);
        cfg_write = 1'b0;
        cfg_addr = 8'h7F;
        cfg_req = 1'b1;
        for (int cycle = 0; cycle < 20 && cfg_ack !== 1'b1; cycle++) @(negedge cfg_clk);
        if (cfg_ack === 1'b1) answers++;
        cfg_req = 1'b0;
        cfg_write = 1'bx;
        cfg_addr = 'x;
        for (int cycle = 0; cycle < 20 && cfg_ack !== 1'b0; cycle++) @(negedge cfg_clk);
      end
    join

    repeat (4) @(negedge cfg_clk);
    $display("XCHECK summary core_cycles %0d port_cycles %0d groups %0d retire_groups %0d answers %0d unknown %0d",
             core_cycles, port_cycles, groups, retired, answers, unknown);
    $finish;
  end

endmodule
