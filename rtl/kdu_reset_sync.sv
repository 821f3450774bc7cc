// Reset synchronizer: asserts at once, releases on the second clock edge, bypassed in scan_mode
module kdu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage_1;
  logic stage_2;

  // Asynchronous clear here only; every other register resets synchronously
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Test-mode bypass. The two flops stay off the chains because no scan flop of the kit has an
  // asynchronous clear, so in capture the reset of every register comes from the port instead.
  // The gated port is a kept net, so that synthesis cannot merge the raw reset into the reset
  // logic behind it, and scan_mode at 0 holds it at a constant for the crossing check.
  (* keep *) logic test_reset_n;

  assign test_reset_n = scan_mode & rst_n_in;
  assign rst_n_out = test_reset_n | (!scan_mode & stage_2);

endmodule
