// Round-robin arbiter with a one-hot grant
module vmu_top_arbiter #(
  parameter int COUNT = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [COUNT-1:0] request,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:0] after_last;
  logic [COUNT-1:0] masked_request;
  logic [COUNT-1:0] masked_grant;
  logic [COUNT-1:0] plain_grant;

  // Lowest request above the last winner, else the lowest of all
  assign masked_request = request & after_last;
  assign masked_grant = masked_request & ~(masked_request - COUNT'(1));
  assign plain_grant = request & ~(request - COUNT'(1));
  assign grant = !enable ? '0 : (|masked_request) ? masked_grant : plain_grant;

  // Winner moves to the back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (|grant) begin
      after_last <= ~(grant | (grant - COUNT'(1)));
    end
  end

  // Assertions start once the reset has been low for four cycles, because the
  // state before it and the first outputs of the reset pipeline are arbitrary;
  // the start values only matter to simulation.
  logic [3:0] reset_history = '0;
  logic       reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst_n == 1'b0};
    if (&reset_history)
      reset_seen <= 1'b1;
  end

  grant_onehot: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot0(grant) && (grant & ~request) == '0);

endmodule
