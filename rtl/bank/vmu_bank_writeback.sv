// Writeback buffer: one victim line from its reservation until the B response
module vmu_bank_writeback (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              init_done,

  input  logic              reserve,
  input  logic [24:0]       reserve_line,
  input  logic              capture,
  input  logic [1:0][127:0] capture_data,
  output logic              free,
  output logic              busy_line_valid,
  output logic [24:0]       busy_line,
  output logic              freed,

  output logic              aw_valid,
  input  logic              aw_ready,
  output logic [24:0]       aw_line,
  output logic              w_valid,
  input  logic              w_ready,
  output logic [127:0]      w_data,
  output logic              w_last,
  input  logic              b_valid,
  output logic              b_ready,

  output logic              evt_writeback
);

  typedef enum logic [1:0] {
    WRITEBACK_FREE,
    WRITEBACK_WAIT_DATA,
    WRITEBACK_SEND,
    WRITEBACK_WAIT_B
  } writeback_state_e;

  writeback_state_e state;
  logic             aw_done;
  logic             w_done;
  logic             w_beat;
  logic             b_beat;
  logic [127:0]     upper_half;
  logic             data_clk;

  assign w_beat = w_valid && w_ready;
  assign b_beat = b_valid && b_ready;
  assign free = state == WRITEBACK_FREE;
  assign busy_line_valid = state != WRITEBACK_FREE;
  assign busy_line = aw_line;
  assign freed = b_beat && state == WRITEBACK_WAIT_B;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WRITEBACK_FREE;
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      w_last <= 1'b0;
      aw_done <= 1'b0;
      w_done <= 1'b0;
      b_ready <= 1'b0;
      evt_writeback <= 1'b0;
    end else begin
      b_ready <= init_done;
      evt_writeback <= aw_valid && aw_ready;
      case (state)
        WRITEBACK_FREE: begin
          if (reserve) begin
            state <= WRITEBACK_WAIT_DATA;
          end
        end
        WRITEBACK_WAIT_DATA: begin
          if (capture) begin
            state <= WRITEBACK_SEND;
            aw_valid <= 1'b1;
            w_valid <= 1'b1;
            w_last <= 1'b0;
            aw_done <= 1'b0;
            w_done <= 1'b0;
          end
        end
        WRITEBACK_SEND: begin
          if (aw_valid && aw_ready) begin
            aw_valid <= 1'b0;
            aw_done <= 1'b1;
          end
          if (w_beat) begin
            w_last <= 1'b1;
            if (w_last) begin
              w_valid <= 1'b0;
              w_done <= 1'b1;
            end
          end
          if ((aw_done || aw_ready) && (w_done || (w_beat && w_last))) begin
            state <= WRITEBACK_WAIT_B;
          end
        end
        WRITEBACK_WAIT_B: begin
          if (b_beat) begin
            state <= WRITEBACK_FREE;
          end
        end
        default: begin
          state <= WRITEBACK_FREE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reserve && state == WRITEBACK_FREE) begin
      aw_line <= reserve_line;
    end
  end

  // Half 0 drives the W channel and half 1 moves down after the first beat
  vmu_clock_gate u_gate (
    .clk       (clk),
    .enable    (capture || (w_beat && !w_last)),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    w_data <= capture ? capture_data[0] : upper_half;
    if (capture) begin
      upper_half <= capture_data[1];
    end
  end

endmodule
