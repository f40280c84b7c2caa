// Replay queue: a request that could not proceed and the younger ones squashed behind it.
// Only the head is sent down the pipeline again, and only after something has
// changed since it last failed (an MSHR, a pending write or the writeback buffer
// was freed). Entries leave when they pass the tag stage.
module vmu_bank_replay
  import vmu_bank_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  logic     scan_en,

  input  logic     push,
  input  request_t push_request,
  input  logic     head_pass,
  input  logic     head_fail,
  input  logic     wake_event,
  input  logic     issue,

  output request_t head,
  output logic     head_ready,
  output logic     nonempty
);

  localparam int POINTER_BITS = $clog2(REPLAY_DEPTH);

  request_t                entries [REPLAY_DEPTH];
  logic [POINTER_BITS-1:0] head_pointer;
  logic [POINTER_BITS-1:0] tail_pointer;
  logic [2:0]              count;
  logic                    wake;
  logic                    in_flight;

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(REPLAY_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  assign nonempty = count != 3'd0;
  always_comb begin
    head = entries[0];
    for (int i = 1; i < REPLAY_DEPTH; i++) begin
      if (head_pointer == POINTER_BITS'(i)) begin
        head = entries[i];
      end
    end
  end
  assign head_ready = nonempty && wake && !in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      tail_pointer <= '0;
      count <= 3'd0;
      wake <= 1'b1;
      in_flight <= 1'b0;
    end else begin
      if (push) begin
        tail_pointer <= step(tail_pointer);
        count <= count + 3'd1;
      end
      if (head_pass) begin
        head_pointer <= step(head_pointer);
        count <= count - 3'd1;
      end

      // The first entry failed just now, and so does a head that failed again
      if ((push && !nonempty) || head_fail) begin
        wake <= wake_event;
      end else if (head_pass || wake_event) begin
        wake <= 1'b1;
      end

      if (issue) begin
        in_flight <= 1'b1;
      end else if (head_pass || head_fail) begin
        in_flight <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < REPLAY_DEPTH; i++) begin : g_entry
    logic     entry_clk;
    request_t stored;

    vmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && tail_pointer == POINTER_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_request;
    end

    assign entries[i] = stored;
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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) push |-> count < 3'(REPLAY_DEPTH));

endmodule
