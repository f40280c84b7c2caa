// One lane's return queue and lane return register.
// Every microthread load takes an entry when it is accepted, and its return writes
// that entry directly. An entry leaves when it has its data and no older entry of
// the same microthread is still open, so a microthread sees its loads in order while
// the others pass a miss. A return that may leave at once goes straight into the
// lane return register, and vector beats share that register with the queue.
module vmu_access_return_queue
  import vmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // allocation at the lane request port
  input  logic        allocate,
  input  logic [4:0]  allocate_uthread,
  output logic [2:0]  allocate_slot,
  output logic        room_next,

  // microthread returns from the response crossbar
  input  logic        ret_valid,
  input  logic [2:0]  ret_slot,
  input  logic [63:0] ret_data,

  // vector beats from the return buffer
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [4:0]  beat_uthread,
  input  logic [1:0]  beat_mask,
  output logic        beat_accept,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic        rsp_vector,
  output logic [63:0] rsp_data,
  output logic [4:0]  rsp_uthread,
  output logic [1:0]  rsp_mask
);

  localparam int DEPTH = RETURN_QUEUE_DEPTH;

  logic [DEPTH-1:0]            open;
  logic [DEPTH-1:0]            complete;
  logic [DEPTH-1:0][4:0]       uthread;
  logic [DEPTH-1:0][DEPTH-1:0] older;
  logic [DEPTH-1:0][63:0]      data;
  logic [DEPTH-1:0]            data_clock;

  logic [DEPTH-1:0]            allocate_mask;
  logic [DEPTH-1:0]            return_mask;
  logic [DEPTH-1:0]            blocked;
  logic [DEPTH-1:0]            eligible;
  logic [DEPTH-1:0]            pick_mask;
  logic [DEPTH-1:0]            queue_mask;
  logic [DEPTH-1:0]            leave_mask;
  logic [DEPTH-1:0]            same_uthread;
  logic [3:0]                  free_count;

  logic                        load;
  logic                        any_eligible;
  logic                        queue_wants;
  logic                        bypass_ok;
  logic                        select_beat;
  logic                        beat_pending;
  logic                        take_beat;
  logic                        take_queue;
  logic                        take_any;
  logic                        prefer_beat;
  logic                        rsp_clock;
  logic [63:0]                 entry_data;
  logic [4:0]                  entry_uthread;
  logic [4:0]                  return_uthread;
  logic [63:0]                 queue_data;
  logic [4:0]                  queue_uthread;

  // allocation at the lowest free entry
  always_comb begin
    allocate_slot = '0;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      if (!open[index]) begin
        allocate_slot = 3'(index);
      end
    end
  end

  always_comb begin
    free_count = '0;
    for (int index = 0; index < DEPTH; index++) begin
      free_count = free_count + 4'(~open[index]);
    end
  end

  // Leaving entries are not counted back, which keeps the response ready off this path.
  assign room_next = (free_count > 4'd1) | ((free_count == 4'd1) & ~allocate);

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      allocate_mask[index] = allocate & (allocate_slot == 3'(index));
      return_mask[index] = ret_valid & (ret_slot == 3'(index));
      same_uthread[index] = open[index] & (uthread[index] == allocate_uthread);
      blocked[index] = |older[index];
    end
  end

  assign any_eligible = |eligible;

  // lowest eligible entry, each from its own prefix
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      pick_mask[index] = eligible[index] & ~(|(eligible & DEPTH'((1 << index) - 1)));
    end
  end
  assign bypass_ok = ret_valid & ~blocked[ret_slot];

  // The queue offers an eligible entry, or else the return arriving now.
  assign queue_mask = any_eligible ? pick_mask : (return_mask & {DEPTH{bypass_ok}});

  // lane return register arbitration
  // The register takes the vector beat when no entry is eligible and no return
  // arrives, or on the beat's turn once it was offered the cycle before (it is
  // then complete). So the choice uses registers and the return valid only, and
  // a return that arrives blocked also makes the beat wait a cycle.
  assign load = ~rsp_valid | rsp_ready;
  assign queue_wants = any_eligible | bypass_ok;
  assign select_beat = ~(any_eligible | ret_valid) | (prefer_beat & beat_pending);
  assign take_beat = load & beat_valid & select_beat;
  assign take_queue = load & queue_wants & ~select_beat;
  assign take_any = take_beat | take_queue;
  assign beat_accept = take_beat;
  assign leave_mask = queue_mask & {DEPTH{take_queue}};

  // entry state
  // An entry may leave when it is complete and no older entry of its microthread
  // is open. That is kept as a register of its own, worked out from the state
  // that the entries take at this edge, so the selects start from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
      complete <= '0;
      older <= '0;
      eligible <= '0;
      prefer_beat <= 1'b0;
      beat_pending <= 1'b0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (allocate_mask[index]) begin
          open[index] <= 1'b1;
          complete[index] <= 1'b0;
          older[index] <= same_uthread & ~leave_mask;
        end else begin
          if (leave_mask[index]) begin
            open[index] <= 1'b0;
            complete[index] <= 1'b0;
          end else if (return_mask[index]) begin
            complete[index] <= 1'b1;
          end
          older[index] <= older[index] & ~leave_mask;
        end
        eligible[index] <= ~allocate_mask[index]
                         & ~leave_mask[index]
                         & (complete[index] | return_mask[index])
                         & ~(|(older[index] & ~leave_mask));
      end

      beat_pending <= beat_valid & ~take_beat;
      if (take_beat & queue_wants) begin
        prefer_beat <= 1'b0;
      end else if (take_queue & beat_valid) begin
        prefer_beat <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (allocate_mask[index]) begin
        uthread[index] <= allocate_uthread;
      end
    end
  end

  // entry data, one clock gate per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    vmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (return_mask[index]),
      .scan_en   (scan_en),
      .gated_clk (data_clock[index])
    );

    logic [63:0] value;

    always_ff @(posedge data_clock[index]) begin
      value <= ret_data;
    end

    assign data[index] = value;
  end

  always_comb begin
    entry_data = '0;
    entry_uthread = '0;
    return_uthread = '0;
    for (int index = 0; index < DEPTH; index++) begin
      entry_data = entry_data | ({64{pick_mask[index]}} & data[index]);
      entry_uthread = entry_uthread | ({5{pick_mask[index]}} & uthread[index]);
      return_uthread = return_uthread | ({5{return_mask[index]}} & uthread[index]);
    end
  end

  assign queue_data = any_eligible ? entry_data : ret_data;
  assign queue_uthread = any_eligible ? entry_uthread : return_uthread;

  // lane return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (load) begin
      rsp_valid <= take_any;
    end
  end

  vmu_clock_gate u_rsp_gate (
    .clk       (clk),
    .enable    (take_any),
    .scan_en   (scan_en),
    .gated_clk (rsp_clock)
  );

  always_ff @(posedge rsp_clock) begin
    rsp_vector <= select_beat;
    rsp_data <= select_beat ? beat_data : queue_data;
    rsp_uthread <= select_beat ? beat_uthread : queue_uthread;
    rsp_mask <= select_beat ? beat_mask : 2'b11;
  end

endmodule
