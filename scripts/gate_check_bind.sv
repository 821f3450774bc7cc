`timescale 1ns/1ps
// Edges of retire's pick clock outside reset, pick cycles and the cycle after a pick
module pick_clock_check #(
  parameter int THREADS = 4
) (
  input logic               clk,
  input logic               rst_n,
  input logic               scan_en,
  input logic [THREADS-1:0] retire_pick,
  input logic               read_clk
);

  typedef enum int {RESET, PICK, AFTER_PICK, IDLE, SCAN, UNKNOWN} cycle_kind;

  int cycles [6];
  int edges [6];
  logic picked_before = 1'b0;

  // Values of the cycle that the current clk edge ends, before its own updates land
  function automatic cycle_kind classify();
    if (scan_en !== 1'b0) return SCAN;
    if (rst_n !== 1'b1) return RESET;
    if ($isunknown(retire_pick)) return UNKNOWN;
    if (retire_pick != '0) return PICK;
    if (picked_before) return AFTER_PICK;
    return IDLE;
  endfunction

  always @(posedge clk) begin
    cycles[classify()]++;
    picked_before <= rst_n === 1'b1 && retire_pick != '0;
  end

  // The gated clock rises in the same time step as clk, so it sees the same values
  always @(posedge read_clk) begin
    cycle_kind kind;
    kind = classify();
    edges[kind]++;
    if (kind == IDLE && edges[IDLE] <= 5) begin
      $error("PICKCLOCK read_clk rose outside reset and pick cycles at %0.3f ns", $realtime);
    end
  end

  final begin
    $display("PICKCLOCK summary cycles reset %0d pick %0d after_pick %0d idle %0d scan %0d unknown %0d",
             cycles[RESET], cycles[PICK], cycles[AFTER_PICK], cycles[IDLE], cycles[SCAN], cycles[UNKNOWN]);
    $display("PICKCLOCK summary edges reset %0d pick %0d after_pick %0d idle %0d scan %0d unknown %0d",
             edges[RESET], edges[PICK], edges[AFTER_PICK], edges[IDLE], edges[SCAN], edges[UNKNOWN]);
  end

endmodule

bind kdu_retire pick_clock_check #(.THREADS(THREADS)) u_pick_clock_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .retire_pick (retire_pick),
  .read_clk    (read_clk)
);
