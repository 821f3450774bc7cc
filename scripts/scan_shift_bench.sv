// Scan shift through every chain of the netlist, one clock at a time
module scan_shift_bench;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Functional inputs are left open, so they stay unknown while the chains shift
  khella_du dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int core_cycles;
  int port_cycles;
  int seed;
  string record_file;
  int record;

  // Each line: clock, cycle, scan_in before the edge, scan_out after it
  task automatic shift(input string clock_name, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = 16'($urandom);
      #5;
      if (clock_name == "clk") clk = 1'b1;
      else cfg_clk = 1'b1;
      #1;
      $fdisplay(record, "%s %0d %b %b", clock_name, cycle, scan_in, scan_out);
      #4;
      clk = 1'b0;
      cfg_clk = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles)) core_cycles = 1200;
    if (!$value$plusargs("port_cycles=%d", port_cycles)) port_cycles = 200;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("record=%s", record_file)) record_file = "shift.txt";
    void'($urandom(seed));
    record = $fopen(record_file, "w");
    shift("clk", core_cycles);
    shift("cfg_clk", port_cycles);
    $fclose(record);
    $finish;
  end

endmodule
