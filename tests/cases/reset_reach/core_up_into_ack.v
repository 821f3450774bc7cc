// The old register port fault: core_up reaches cfg_ack, which only cfg_rst_n clears
module core_up_into_ack (cfg_clk, rst_n, cfg_rst_n, scan_mode, scan_en, cfg_req, cfg_ack, link_up);
  input cfg_clk;
  input rst_n;
  input cfg_rst_n;
  input scan_mode;
  input scan_en;
  input cfg_req;
  output cfg_ack;
  output link_up;
  wire tie_high;
  wire stage_1_n;
  wire stage_1;
  wire stage_2_n;
  wire synced;
  wire test_reset_n;
  wire core_up;
  wire req_n;
  wire req_seen;
  wire deliver;
  wire ack_set;
  wire ack_d;
  wire ack_n;
  wire link_d;
  wire link_n;

  // Core reset synchronizer on cfg_clk, with its test bypass
  TIEHIx1_ASAP7_75t_L u_tie (.H(tie_high));
  DFFASRHQNx1_ASAP7_75t_L u_stage_1 (.CLK(cfg_clk), .D(tie_high), .RESETN(rst_n), .SETN(tie_high), .QN(stage_1_n));
  INVx1_ASAP7_75t_L u_stage_1_out (.A(stage_1_n), .Y(stage_1));
  DFFASRHQNx1_ASAP7_75t_L u_stage_2 (.CLK(cfg_clk), .D(stage_1), .RESETN(rst_n), .SETN(tie_high), .QN(stage_2_n));
  INVx1_ASAP7_75t_L u_stage_2_out (.A(stage_2_n), .Y(synced));
  AND2x2_ASAP7_75t_L u_bypass (.A(scan_mode), .B(rst_n), .Y(test_reset_n));
  OR2x2_ASAP7_75t_L u_core_up (.A(test_reset_n), .B(synced), .Y(core_up));

  // Request input register
  DFFHQNx1_ASAP7_75t_L u_req_reg (.CLK(cfg_clk), .D(cfg_req), .QN(req_n));
  INVx1_ASAP7_75t_L u_req_out (.A(req_n), .Y(req_seen));

  // cfg_ack: set by deliver, cleared by the register-port reset alone
  AND2x2_ASAP7_75t_L u_deliver (.A(req_seen), .B(core_up), .Y(deliver));
  OR2x2_ASAP7_75t_L u_ack_set (.A(deliver), .B(cfg_ack), .Y(ack_set));
  AND2x2_ASAP7_75t_L u_ack_clear (.A(ack_set), .B(cfg_rst_n), .Y(ack_d));
  DFFHQNx1_ASAP7_75t_L u_ack_reg (.CLK(cfg_clk), .D(ack_d), .QN(ack_n));
  INVx1_ASAP7_75t_L u_ack_out (.A(ack_n), .Y(cfg_ack));

  // Link request, cleared by core_up
  AND2x2_ASAP7_75t_L u_link_start (.A(req_seen), .B(core_up), .Y(link_d));
  DFFHQNx1_ASAP7_75t_L u_link_reg (.CLK(cfg_clk), .D(link_d), .QN(link_n));
  INVx1_ASAP7_75t_L u_link_out (.A(link_n), .Y(link_up));
endmodule
