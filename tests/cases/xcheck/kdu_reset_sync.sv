// Reset synchronizer whose second stage misses the asynchronous clear
module kdu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_1 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  (* keep *) logic test_reset_n;

  assign test_reset_n = scan_mode & rst_n_in;
  assign rst_n_out = test_reset_n | (!scan_mode & stage_2);

endmodule
