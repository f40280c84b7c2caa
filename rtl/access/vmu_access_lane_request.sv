// One lane's request path, from the lane port to its crossbar source.
// Requests enter a two-entry input queue (the lane input register is its head)
// and leave in order into the source output register. The head waits there while
// an older vector command still has its line to grant (a store behind a vector
// load, anything behind a vector store), which keeps the ordering rules at the ports.
module vmu_access_lane_request
  import vmu_pkg::*;
#(
  parameter int COMMANDS = 4,
  parameter int NUMBER_BITS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                req_valid,
  output logic                                req_ready,
  input  logic                                req_write,
  input  logic [31:0]                         req_addr,
  input  logic [63:0]                         req_wdata,
  input  logic [7:0]                          req_be,

  input  logic                                open_next,
  input  logic                                queue_room_next,
  input  logic [2:0]                          queue_slot,
  input  logic [NUMBER_BITS-1:0]              number_next,
  output logic                                accept,

  input  logic [COMMANDS-1:0]                 command_valid,
  input  logic [COMMANDS-1:0]                 command_store,
  input  logic [COMMANDS-1:0][NUMBER_BITS-1:0] command_number,
  input  logic [COMMANDS-1:0][26:0]           command_first_line,
  input  logic [COMMANDS-1:0][21:0]           command_next_block,
  input  logic [COMMANDS-1:0]                 command_known,
  input  logic [COMMANDS-1:0][4:0]            command_last_line,
  input  logic [COMMANDS-1:0][4:0]            command_granted,
  input  logic [NUMBER_BITS-1:0]              issue_number,
  output logic                                older_pending,
  output logic                                empty,

  output logic                                src_valid,
  input  logic                                src_ready,
  output logic [1:0]                          src_bank,
  output logic [1:0]                          src_kind,
  output logic                                src_flush,
  output logic [24:0]                         src_line,
  output logic [1:0]                          src_word,
  output logic [127:0]                        src_data,
  output logic [15:0]                         src_be,
  output logic [3:0]                          src_slot
);

  typedef struct packed {
    logic                   write;
    logic [31:3]            address;
    logic [63:0]            data;
    logic [7:0]             enables;
    logic [NUMBER_BITS-1:0] number;
    logic [2:0]             slot;
  } request_t;

  request_t                   incoming;
  request_t                   head;
  request_t                   second;
  logic [1:0]                 count;
  logic [1:0]                 count_next;
  logic                       pop;
  logic                       held;
  logic                       head_load;
  logic                       second_load;
  logic                       head_clock;
  logic                       second_clock;
  logic                       src_clock;
  logic [NUMBER_BITS-1:0]     src_number;
  logic [COMMANDS-1:0]        hold_by;
  logic [63:0]                src_word_data;
  logic [2:0]                 unused_address;

  assign accept = req_valid & req_ready;
  assign unused_address = req_addr[2:0];

  assign incoming.write = req_write;
  assign incoming.address = req_addr[31:3];
  assign incoming.data = req_wdata;
  assign incoming.enables = req_be;
  assign incoming.number = number_next;
  assign incoming.slot = queue_slot;

  // ordering holds
  // A command spans at most 17 lines, so the distance from its first line is
  // taken on the low five line bits, and the bits above must match the first
  // line's block or the next one. This keeps a 27-bit subtraction off the path
  // to the source register. The next block and the last line are known from the
  // second cycle of a command, and until then a line that may lie in the command
  // is held.
  always_comb begin
    for (int index = 0; index < COMMANDS; index++) begin
      logic [NUMBER_BITS-1:0] age;
      logic [5:0]             distance;
      logic                   same_block;
      logic                   next_block;
      age = head.number - command_number[index];
      distance = {1'b0, head.address[9:5]} - {1'b0, command_first_line[index][4:0]};
      same_block = (head.address[31:10] == command_first_line[index][26:5]);
      next_block = ~command_known[index] | (head.address[31:10] == command_next_block[index]);
      hold_by[index] = command_valid[index]
                     & ~age[NUMBER_BITS-1]
                     & (command_store[index] | head.write)
                     & (distance[5] ? next_block : same_block)
                     & (distance[4:0] >= command_granted[index])
                     & (~command_known[index] | (distance[4:0] <= command_last_line[index]));
    end
  end

  assign held = |hold_by;

  // input queue
  assign pop = (count != 2'd0) & ~held & (~src_valid | src_ready);
  assign count_next = count + 2'(accept) - 2'(pop);
  assign head_load = (accept & ((count == 2'd0) | ((count == 2'd1) & pop))) | (pop & (count == 2'd2));
  assign second_load = accept & (count == 2'd1) & ~pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      req_ready <= 1'b0;
    end else begin
      count <= count_next;
      req_ready <= open_next & queue_room_next & (count_next < 2'd2);
    end
  end

  vmu_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  vmu_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= (count == 2'd2) ? second : incoming;
  end

  always_ff @(posedge second_clock) begin
    second <= incoming;
  end

  // source output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_valid <= 1'b0;
    end else if (pop) begin
      src_valid <= 1'b1;
    end else if (src_ready) begin
      src_valid <= 1'b0;
    end
  end

  vmu_clock_gate u_src_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (src_clock)
  );

  always_ff @(posedge src_clock) begin
    src_bank <= head.address[6:5];
    src_kind <= head.write ? KIND_STORE : KIND_LOAD;
    src_line <= head.address[31:7];
    src_word <= head.address[4:3];
    src_word_data <= head.data;
    src_be <= head.address[3] ? {head.enables, 8'h00} : {8'h00, head.enables};
    src_slot <= {1'b0, head.slot};
    src_number <= head.number;
  end

  // The bank takes its bytes by the enables, so the doubleword is sent in both halves.
  assign src_data = {src_word_data, src_word_data};
  assign src_flush = 1'b0;

  // requests that a new vector command must see granted first
  always_comb begin
    logic [NUMBER_BITS-1:0] head_age;
    logic [NUMBER_BITS-1:0] second_age;
    logic [NUMBER_BITS-1:0] src_age;
    head_age = head.number - issue_number;
    second_age = second.number - issue_number;
    src_age = src_number - issue_number;
    older_pending = ((count != 2'd0) & head_age[NUMBER_BITS-1])
                  | ((count == 2'd2) & second_age[NUMBER_BITS-1])
                  | (src_valid & src_age[NUMBER_BITS-1]);
  end

  assign empty = (count == 2'd0) & ~src_valid;

endmodule
