`timescale 1ns/1ps
// Register values of the RTL after the scan capture of scan_shift_bench, dumped to a VCD file
module scan_reset_bench;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  string state_file;

  // Functional and scan inputs are left open, as in the netlist's capture
  khella_du #(.PREGS(`SCAN_RESET_PREGS)) dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (1'b0),
    .scan_en   (1'b0),
    .scan_mode (1'b1)
  );

  initial begin
    if (!$value$plusargs("state=%s", state_file)) state_file = "state.vcd";
    #5 clk = 1'b1;
    #5 clk = 1'b0;
    #5 cfg_clk = 1'b1;
    #5 cfg_clk = 1'b0;
    #1;
    $dumpfile(state_file);
    $dumpvars(0, dut);
    #1 $finish;
  end

endmodule
