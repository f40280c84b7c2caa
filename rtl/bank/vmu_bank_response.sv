// Response register with the queue of beats waiting for the crossbar
module vmu_bank_response
  import vmu_bank_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [1:0]    beat_valid,
  input  response_t     beat [2],
  input  logic          critical_take,
  input  response_t     critical,
  output logic          direct_free,
  output logic [3:0]    occupancy,

  output logic          rsp_valid,
  input  logic          rsp_ready,
  output response_t     rsp
);

  localparam int POINTER_BITS = $clog2(RESPONSE_DEPTH);

  response_t                 queue [RESPONSE_DEPTH];
  logic [POINTER_BITS-1:0]   head;
  logic [POINTER_BITS-1:0]   tail;
  logic [POINTER_BITS-1:0]   tail_second;
  logic [3:0]                count;
  logic [3:0]                count_pushed;
  logic                      register_free;
  logic                      waiting;
  logic                      pop;
  logic                      load_register;
  response_t                 register_next;
  logic                      register_clk;

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(RESPONSE_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // Every beat is written into the queue. A beat that finds the queue empty and
  // the register free leaves it again in the same cycle, which keeps the late
  // rsp_ready away from the queue writes.
  assign register_free = !rsp_valid || rsp_ready;
  assign waiting = count != 4'd0 || beat_valid[0];
  assign pop = register_free && waiting;
  assign direct_free = register_free && !waiting;
  assign load_register = pop || (direct_free && critical_take);
  assign occupancy = count + {3'd0, rsp_valid};
  assign count_pushed = count + {3'd0, beat_valid[0]} + {3'd0, beat_valid[1]};
  assign tail_second = step(tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= 4'd0;
      rsp_valid <= 1'b0;
    end else begin
      if (pop) begin
        head <= step(head);
      end
      if (beat_valid[1]) begin
        tail <= step(tail_second);
      end else if (beat_valid[0]) begin
        tail <= tail_second;
      end
      count <= pop ? count_pushed - 4'd1 : count_pushed;
      if (register_free) begin
        rsp_valid <= load_register;
      end
    end
  end

  for (genvar i = 0; i < RESPONSE_DEPTH; i++) begin : g_entry
    logic      first_here;
    logic      second_here;
    logic      entry_clk;
    response_t stored;

    assign first_here = beat_valid[0] && tail == POINTER_BITS'(i);
    assign second_here = beat_valid[1] && tail_second == POINTER_BITS'(i);

    vmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (first_here || second_here),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= tail == POINTER_BITS'(i) ? beat[0] : beat[1];
    end

    assign queue[i] = stored;
  end

  // Response register
  always_comb begin
    register_next = critical;
    if (count != 4'd0) begin
      register_next = queue[0];
      for (int i = 1; i < RESPONSE_DEPTH; i++) begin
        if (head == POINTER_BITS'(i)) begin
          register_next = queue[i];
        end
      end
    end else if (beat_valid[0]) begin
      register_next = beat[0];
    end
  end

  vmu_clock_gate u_register_gate (
    .clk       (clk),
    .enable    (load_register),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    rsp <= register_next;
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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) count <= 4'(RESPONSE_DEPTH));

endmodule
