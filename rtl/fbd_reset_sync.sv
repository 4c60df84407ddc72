module fbd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  // both edges of rst_n pass the two stages, so the internal reset only
  // changes after a clock edge and the ports never clear in mid-cycle
  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk) begin
    stage_first <= rst_n;
    stage_second <= stage_first;
  end

  assign rst_n_sync = test_mode ? rst_n : stage_second;

endmodule
