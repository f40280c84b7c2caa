// Vector command queue, command numbers and grant progress
module vmu_access_command_queue
  import vmu_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int NUMBER_BITS = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             vcmd_valid,
  output logic                             vcmd_ready,
  input  logic                             vcmd_store,
  input  logic [31:0]                      vcmd_addr,
  input  logic [6:0]                       vcmd_len,
  output logic                             vcmd_idle,

  input  logic                             open_next,
  output logic                             accept,
  output logic [7:0]                       accept_length,
  output logic [NUMBER_BITS-1:0]           number_next,

  // progress of the splitter and the crossbar
  input  logic                             issue_done,
  input  logic                             grant_line,

  // every queued command, for the ordering checks
  output logic [DEPTH-1:0]                 command_valid,
  output logic [DEPTH-1:0]                 command_store,
  output logic [DEPTH-1:0][NUMBER_BITS-1:0] command_number,
  output logic [DEPTH-1:0][26:0]           command_first_line,
  output logic [DEPTH-1:0][21:0]           command_next_block,
  output logic [DEPTH-1:0]                 command_block_known,
  output logic [DEPTH-1:0][4:0]            command_last_line,
  output logic [DEPTH-1:0][4:0]            command_granted,

  // oldest command that still has requests to issue
  output logic                             issue_valid,
  output logic                             issue_store,
  output logic [NUMBER_BITS-1:0]           issue_number,
  output logic [26:0]                      issue_first_line,
  output logic [21:0]                      issue_next_block,
  output logic [2:0]                       issue_offset,
  output logic [7:0]                       issue_length,
  output logic [4:0]                       issue_last_line,
  output logic [5:0]                       issue_last_half
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]                  entry_issued;
  logic [DEPTH-1:0][2:0]             entry_offset;
  logic [DEPTH-1:0][7:0]             entry_length;
  logic [DEPTH-1:0][5:0]             entry_last_half;

  logic [POINTER_BITS-1:0]           head;
  logic [POINTER_BITS-1:0]           tail;
  logic [POINTER_BITS-1:0]           issue_pointer;
  logic [POINTER_BITS:0]             occupancy;
  logic [POINTER_BITS:0]             occupancy_next;
  logic [NUMBER_BITS-1:0]            number;
  logic                              retire;
  logic                              accepted;
  logic [POINTER_BITS-1:0]           accepted_index;

  logic [7:0]                        length;
  logic [2:0]                        offset;
  logic [7:0]                        last_word;
  logic [1:0]                        unused_address;

  // decode the new command
  assign accept = vcmd_valid & vcmd_ready;
  assign length = (vcmd_len == 7'd0) ? 8'd128 : {1'b0, vcmd_len};
  assign offset = vcmd_addr[4:2];
  assign last_word = {5'd0, offset} + length - 8'd1;
  assign unused_address = vcmd_addr[1:0];
  assign accept_length = length;
  assign number_next = number + NUMBER_BITS'(accept);

  // the head command leaves with the grant of its last line
  assign retire = grant_line & (command_granted[head] == command_last_line[head]);
  assign occupancy_next = occupancy + (POINTER_BITS+1)'(accept) - (POINTER_BITS+1)'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      issue_pointer <= '0;
      occupancy <= '0;
      number <= '0;
      command_valid <= '0;
      command_granted <= '0;
      command_block_known <= '0;
      accepted <= 1'b0;
      entry_issued <= '0;
      vcmd_ready <= 1'b0;
      vcmd_idle <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      number <= number_next;
      vcmd_ready <= open_next & (occupancy_next < (POINTER_BITS+1)'(DEPTH));
      vcmd_idle <= (occupancy_next == '0);

      accepted <= accept;
      if (accepted) begin
        command_block_known[accepted_index] <= 1'b1;
      end

      if (accept) begin
        command_valid[tail] <= 1'b1;
        command_granted[tail] <= 5'd0;
        command_block_known[tail] <= 1'b0;
        entry_issued[tail] <= 1'b0;
        tail <= tail + POINTER_BITS'(1);
      end

      if (grant_line) begin
        command_granted[head] <= command_granted[head] + 5'd1;
      end

      if (issue_done) begin
        entry_issued[issue_pointer] <= 1'b1;
        issue_pointer <= issue_pointer + POINTER_BITS'(1);
      end

      if (retire) begin
        command_valid[head] <= 1'b0;
        head <= head + POINTER_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      command_store[tail] <= vcmd_store;
      command_number[tail] <= number_next;
      command_first_line[tail] <= vcmd_addr[31:5];
      command_last_line[tail] <= 5'(last_word >> 3);
      entry_offset[tail] <= offset;
      entry_length[tail] <= length;
      entry_last_half[tail] <= 6'(last_word >> 2);
    end
  end

  // The block above the first line is taken from the stored command a cycle
  // later, to keep the increment off the command port. The splitter needs it
  // at the earliest for its second request, a cycle after that.
  always_ff @(posedge clk) begin
    if (accept) begin
      accepted_index <= tail;
    end
    if (accepted) begin
      command_next_block[accepted_index] <= command_first_line[accepted_index][26:5] + 22'd1;
    end
  end

  assign issue_valid = command_valid[issue_pointer] & ~entry_issued[issue_pointer];
  assign issue_store = command_store[issue_pointer];
  assign issue_number = command_number[issue_pointer];
  assign issue_first_line = command_first_line[issue_pointer];
  assign issue_next_block = command_next_block[issue_pointer];
  assign issue_offset = entry_offset[issue_pointer];
  assign issue_length = entry_length[issue_pointer];
  assign issue_last_line = command_last_line[issue_pointer];
  assign issue_last_half = entry_last_half[issue_pointer];

endmodule
