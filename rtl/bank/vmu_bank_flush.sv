// Flush walk: write back every dirty line and invalidate every set
module vmu_bank_flush
  import vmu_bank_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  output logic       op_valid,
  output logic [1:0] op_kind,
  output logic [5:0] op_set,
  output logic [1:0] op_way,
  input  logic       op_take,
  input  logic       op_passed,
  input  logic [3:0] probe_dirty,
  input  logic       writeback_free,

  output logic       walking,
  output logic       evt_flush_done
);

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_PROBE,
    FLUSH_EVICT,
    FLUSH_CLEAR,
    FLUSH_WAIT,
    FLUSH_FINISH
  } flush_state_e;

  flush_state_e state;
  logic [1:0]   waiting_for;
  logic [3:0]   dirty;
  logic [5:0]   op_set_q;

  assign walking = state != FLUSH_IDLE;
  assign op_set = op_set_q;
  assign op_way = dirty[0] ? 2'd0 : dirty[1] ? 2'd1 : dirty[2] ? 2'd2 : 2'd3;

  always_comb begin
    op_valid = 1'b0;
    op_kind = WALK_PROBE;
    case (state)
      FLUSH_PROBE: begin
        op_valid = 1'b1;
      end
      FLUSH_EVICT: begin
        op_valid = writeback_free;
        op_kind = WALK_EVICT;
      end
      FLUSH_CLEAR: begin
        op_valid = 1'b1;
        op_kind = WALK_CLEAR;
      end
      default: begin
        op_valid = 1'b0;
      end
    endcase
  end

  // One operation at a time: each waits until it has left the tag stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FLUSH_IDLE;
      evt_flush_done <= 1'b0;
      op_set_q <= 6'd0;
      waiting_for <= WALK_PROBE;
      dirty <= 4'b0000;
    end else begin
      evt_flush_done <= 1'b0;
      case (state)
        FLUSH_IDLE: begin
          if (start) begin
            state <= FLUSH_PROBE;
            op_set_q <= 6'd0;
          end
        end
        FLUSH_PROBE, FLUSH_EVICT, FLUSH_CLEAR: begin
          if (op_take) begin
            state <= FLUSH_WAIT;
            waiting_for <= op_kind;
            if (op_kind == WALK_EVICT) begin
              dirty[op_way] <= 1'b0;
            end
          end
        end
        FLUSH_WAIT: begin
          if (op_passed) begin
            if (waiting_for == WALK_PROBE) begin
              dirty <= probe_dirty;
              state <= |probe_dirty ? FLUSH_EVICT : FLUSH_CLEAR;
            end else if (waiting_for == WALK_EVICT) begin
              state <= |dirty ? FLUSH_EVICT : FLUSH_CLEAR;
            end else if (op_set_q == 6'd63) begin
              state <= FLUSH_FINISH;
            end else begin
              op_set_q <= op_set_q + 6'd1;
              state <= FLUSH_PROBE;
            end
          end
        end
        FLUSH_FINISH: begin
          // Done only once the last line has its B response
          if (writeback_free) begin
            evt_flush_done <= 1'b1;
            state <= FLUSH_IDLE;
          end
        end
        default: begin
          state <= FLUSH_IDLE;
        end
      endcase
    end
  end

endmodule
