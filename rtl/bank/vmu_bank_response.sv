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
  logic [POINTER_BITS-1:0]   head_next;
  logic [3:0]                count;
  logic                      register_free;
  logic                      from_queue;
  logic                      from_beat;
  logic                      load_register;
  logic [1:0]                push_count;
  logic                      push_first;
  logic                      push_second;
  response_t                 push_first_data;
  response_t                 register_next;
  logic                      register_clk;

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(RESPONSE_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  assign register_free = !rsp_valid || rsp_ready;
  assign from_queue = register_free && count != 4'd0;
  assign from_beat = register_free && count == 4'd0 && beat_valid[0];
  assign direct_free = register_free && count == 4'd0 && !beat_valid[0];
  assign load_register = from_queue || from_beat || (direct_free && critical_take);
  assign occupancy = count + {3'd0, rsp_valid};

  // A beat that does not go straight to the register is queued behind the others
  always_comb begin
    push_first = 1'b0;
    push_second = 1'b0;
    push_first_data = beat[0];
    if (from_beat) begin
      push_first = beat_valid[1];
      push_first_data = beat[1];
    end else begin
      push_first = beat_valid[0];
      push_second = beat_valid[1];
    end
    push_count = {1'b0, push_first} + {1'b0, push_second};
  end

  assign tail_second = step(tail);
  assign head_next = from_queue ? step(head) : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= 4'd0;
      rsp_valid <= 1'b0;
    end else begin
      head <= head_next;
      if (push_second) begin
        tail <= step(tail_second);
      end else if (push_first) begin
        tail <= tail_second;
      end
      count <= count + {2'd0, push_count} - {3'd0, from_queue};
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

    assign first_here = push_first && tail == POINTER_BITS'(i);
    assign second_here = push_second && tail_second == POINTER_BITS'(i);

    vmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (first_here || second_here),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= first_here ? push_first_data : beat[1];
    end

    assign queue[i] = stored;
  end

  // Response register
  always_comb begin
    register_next = critical;
    if (from_queue) begin
      register_next = queue[head];
    end else if (from_beat) begin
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

endmodule
