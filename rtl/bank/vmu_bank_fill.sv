// Fill buffer with the read data channel and the order of target application.
// Both beats of a refill land here, and the critical beat may answer the first
// target straight away. After the last beat the targets are applied one per
// pipeline slot and the line is installed, which frees the buffer for the next
// refill.
module vmu_bank_fill
  import vmu_pkg::*;
  import vmu_bank_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 init_done,

  // read data channel
  input  logic                 r_valid,
  output logic                 r_ready,
  input  logic [127:0]         r_data,
  input  logic                 r_last,

  // MSHRs
  input  logic [MSHR_BITS-1:0] refill_index,
  input  logic                 refill_half,
  output logic                 refill_start,
  output logic                 refill_done,
  output logic [MSHR_BITS-1:0] owner,
  input  logic [2:0]           owner_count,
  input  logic                 owner_first_done,
  input  logic [1:0]           owner_first_kind,

  // critical beat
  output logic                 critical_offer,
  output logic                 critical_half,

  // target application and install
  output logic                 op_valid,
  output logic                 op_install,
  output logic [1:0]           op_target,
  input  logic                 op_take,
  input  logic                 install_block,
  input  logic                 merge,
  input  logic                 merge_half,
  input  logic [127:0]         merge_data,
  input  logic [15:0]          merge_be,
  input  logic                 install_done,

  output logic                 busy,
  output logic [1:0][127:0]    fill_data
);

  typedef enum logic [1:0] {
    FILL_FREE,
    FILL_HALF,
    FILL_APPLY,
    FILL_INSTALL
  } fill_state_e;

  fill_state_e state;
  fill_state_e state_next;
  logic        beat;
  logic        first_beat;
  logic [2:0]  next_target;
  logic [2:0]  apply_target;
  logic        apply_left;
  logic        receiving;

  assign beat = r_valid && r_ready;
  assign refill_start = beat && state == FILL_FREE;
  assign refill_done = beat && state == FILL_HALF;
  assign busy = state != FILL_FREE;

  always_comb begin
    state_next = state;
    case (state)
      FILL_FREE: begin
        if (beat) begin
          state_next = FILL_HALF;
        end
      end
      FILL_HALF: begin
        if (beat) begin
          state_next = FILL_APPLY;
        end
      end
      FILL_APPLY: begin
        if (op_take && op_install) begin
          state_next = FILL_INSTALL;
        end
      end
      FILL_INSTALL: begin
        if (install_done) begin
          state_next = FILL_FREE;
        end
      end
      default: begin
        state_next = FILL_FREE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FILL_FREE;
      r_ready <= 1'b0;
      first_beat <= 1'b0;
    end else begin
      state <= state_next;
      r_ready <= init_done && (state_next == FILL_FREE || state_next == FILL_HALF);
      first_beat <= refill_start;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_start) begin
      owner <= refill_index;
      critical_half <= refill_half;
    end
  end

  // The critical beat can answer a microthread load in the cycle after it lands
  assign critical_offer = first_beat && owner_first_kind == KIND_LOAD && !owner_first_done;

  // Target order, skipping a first target answered by the critical beat
  assign next_target = (apply_target == 3'd0 && owner_first_done) ? 3'd1 : apply_target;
  assign apply_left = next_target < owner_count;
  assign op_valid = state == FILL_APPLY && (apply_left || !install_block);
  assign op_install = !apply_left;
  assign op_target = next_target[1:0];

  always_ff @(posedge clk) begin
    if (refill_start) begin
      apply_target <= 3'd0;
    end else if (op_take && apply_left) begin
      apply_target <= next_target + 3'd1;
    end
  end

  // Buffer halves. Beats and merges never meet, so the data select comes from
  // the state and r_valid only opens the clock gate.
  assign receiving = state == FILL_FREE || state == FILL_HALF;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic         beat_here;
    logic         merge_here;
    logic         half_clk;
    logic [127:0] stored;

    assign beat_here = beat && (state == FILL_FREE ? refill_half == 1'(h) : critical_half != 1'(h));
    assign merge_here = merge && merge_half == 1'(h);

    vmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_here || merge_here),
      .scan_en   (scan_en),
      .gated_clk (half_clk)
    );

    always_ff @(posedge half_clk) begin
      stored <= receiving ? r_data : merge_bytes(stored, merge_data, merge_be);
    end

    assign fill_data[h] = stored;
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

  // Every refill is two beats, the second one last
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) beat |-> r_last == (state == FILL_HALF));

endmodule
