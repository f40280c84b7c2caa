// Port opening after initialization and the flush drain.
// A flush closes the vector command port at once. The lane request ports stay
// open until every accepted vector store has all its vsd beats, because a lane may
// still need a load to compute that data. Once the partition is empty the splitter
// sends one flush marker to each bank, and the ports reopen when the banks are done.
module vmu_access_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       ctl_init_done,
  input  logic       ctl_flush_start,
  input  logic       ctl_flush_done,

  input  logic       stores_gathered,
  input  logic       drained,
  input  logic       marker_taken,

  output logic       lane_open_next,
  output logic       command_open_next,
  output logic       marker_request,
  output logic [1:0] marker_bank
);

  typedef enum logic [2:0] {
    OPEN,
    GATHER,
    DRAIN,
    MARKERS,
    WAIT_DONE
  } state_t;

  state_t state;
  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      OPEN: begin
        if (ctl_flush_start) begin
          state_next = GATHER;
        end
      end
      GATHER: begin
        if (stores_gathered) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = MARKERS;
        end
      end
      MARKERS: begin
        state_next = MARKERS;
      end
      WAIT_DONE: begin
        if (ctl_flush_done) begin
          state_next = OPEN;
        end
      end
      default: begin
        state_next = OPEN;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OPEN;
      marker_bank <= 2'd0;
    end else begin
      // The marker handshake carries the crossbar grant, so it comes last.
      if (marker_taken) begin
        state <= (marker_bank == 2'd3) ? WAIT_DONE : MARKERS;
        marker_bank <= marker_bank + 2'd1;
      end else begin
        state <= state_next;
      end
    end
  end

  // The open flags follow state_next, written out so that the marker handshake,
  // which never opens a port, stays off their paths.
  assign lane_open_next = ctl_init_done
                        & ((state == OPEN)
                         | ((state == GATHER) & ~stores_gathered)
                         | ((state == WAIT_DONE) & ctl_flush_done));
  assign command_open_next = ctl_init_done
                           & (((state == OPEN) & ~ctl_flush_start)
                            | ((state == WAIT_DONE) & ctl_flush_done));
  assign marker_request = (state == MARKERS);

endmodule
