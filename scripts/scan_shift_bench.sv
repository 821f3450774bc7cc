// Scan shift through every chain of the netlist, one clock at a time, then capture with the resets
module scan_shift_bench;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Functional inputs are left open, so they stay unknown while the chains shift
  khella_du dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .scan_en   (scan_en),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int core_cycles;
  int port_cycles;
  int core_length;
  int port_length;
  int seed;
  string record_file;
  string capture_file;
  int record;
  int capture_record;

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

  task automatic pulse(input string clock_name, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5;
      if (clock_name == "clk") clk = 1'b1;
      else cfg_clk = 1'b1;
      #5;
      clk = 1'b0;
      cfg_clk = 1'b0;
    end
  endtask

  // Each line: value loaded, clock, cycle, scan_out before the edge
  task automatic unload(input string clock_name, input int cycles, input logic value);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      $fdisplay(capture_record, "%b %s %0d %b", value, clock_name, cycle, scan_out);
      pulse(clock_name, 1);
    end
  endtask

  // Every chain filled with one value, one capture edge on each clock with both resets
  // asserted, then every chain shifted out. The resets change only while both clocks are low.
  task automatic capture(input logic value);
    scan_in = {16{value}};
    pulse("clk", core_length + 8);
    pulse("cfg_clk", port_length + 8);

    scan_en = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    pulse("clk", 1);
    pulse("cfg_clk", 1);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_en = 1'b1;

    scan_in = {16{!value}};
    unload("clk", core_length, value);
    unload("cfg_clk", port_length, value);
  endtask

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles)) core_cycles = 1200;
    if (!$value$plusargs("port_cycles=%d", port_cycles)) port_cycles = 200;
    if (!$value$plusargs("core_length=%d", core_length)) core_length = 600;
    if (!$value$plusargs("port_length=%d", port_length)) port_length = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("record=%s", record_file)) record_file = "shift.txt";
    if (!$value$plusargs("capture=%s", capture_file)) capture_file = "capture.txt";
    void'($urandom(seed));
    record = $fopen(record_file, "w");
    shift("clk", core_cycles);
    shift("cfg_clk", port_cycles);
    $fclose(record);

    capture_record = $fopen(capture_file, "w");
    capture(1'b1);
    capture(1'b0);
    $fclose(capture_record);
    $finish;
  end

endmodule
