// Reset synchronizer whose output flop misses the asynchronous clear
module kdu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage_1;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_1 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      rst_n_out <= stage_1;
    end
  end

endmodule
