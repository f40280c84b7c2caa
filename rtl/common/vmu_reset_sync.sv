// Reset synchronizer. The scan flip-flops of the kit have no asynchronous
// reset, so the reset is taken in by two stages and released synchronously;
// a reset pulse must last at least three clock cycles to be seen.
module vmu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
