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
  input  logic [COMMANDS-1:0][5:0]            command_low,
  input  logic [COMMANDS-1:0][5:0]            command_high,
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
  logic                       has_head;
  logic                       has_second;
  logic                       ready_if_pop;
  logic                       ready_if_stay;
  logic                       source_full;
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
  // A command spans at most 17 lines, so its lines lie in the block of 32 lines
  // that holds its first line or in the next block. The command counts its next
  // ungranted line and its last line from the start of the first block, and the
  // head line is placed in that count by its block and compared with both. This
  // keeps a 27-bit subtraction off the path to the source register. The next
  // block and the last line are known from the second cycle of a command, and
  // until then every request that the command may hold is held.
  always_comb begin
    for (int index = 0; index < COMMANDS; index++) begin
      logic [NUMBER_BITS-1:0] age;
      logic                   same_block;
      logic                   next_block;
      logic                   in_same;
      logic                   in_next;
      age = head.number - command_number[index];
      same_block = (head.address[31:10] == command_first_line[index][26:5]);
      next_block = (head.address[31:10] == command_next_block[index]);
      in_same = same_block
              & ({1'b0, head.address[9:5]} >= command_low[index])
              & ({1'b0, head.address[9:5]} <= command_high[index]);
      in_next = next_block
              & ({1'b1, head.address[9:5]} >= command_low[index])
              & ({1'b1, head.address[9:5]} <= command_high[index]);
      hold_by[index] = command_valid[index]
                     & ~age[NUMBER_BITS-1]
                     & (command_store[index] | head.write)
                     & (~command_known[index] | in_same | in_next);
    end
  end

  assign held = |hold_by;

  // input queue
  // The fill is kept as two flags, and each is worked out for both outcomes of
  // the pop, which comes last with the crossbar grant.
  assign pop = has_head & ~held & (~source_full | src_ready);
  assign head_load = (accept & (~has_head | (~has_second & pop))) | (pop & has_second);
  assign second_load = accept & has_head & ~has_second & ~pop;
  assign ready_if_pop = ~(has_second & accept);
  assign ready_if_stay = ~has_head | (~has_second & ~accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_head <= 1'b0;
      has_second <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      if (pop) begin
        has_head <= has_second | accept;
        has_second <= has_second & accept;
      end else begin
        has_head <= has_head | accept;
        has_second <= has_second | (has_head & accept);
      end
      req_ready <= open_next & queue_room_next & (pop ? ready_if_pop : ready_if_stay);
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
    head <= has_second ? second : incoming;
  end

  always_ff @(posedge second_clock) begin
    second <= incoming;
  end

  // source output register
  // The valid is kept twice, so that the port copy drives the port alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_valid <= 1'b0;
      source_full <= 1'b0;
    end else if (pop) begin
      src_valid <= 1'b1;
      source_full <= 1'b1;
    end else if (src_ready) begin
      src_valid <= 1'b0;
      source_full <= 1'b0;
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
    older_pending = (has_head & head_age[NUMBER_BITS-1])
                  | (has_second & second_age[NUMBER_BITS-1])
                  | (source_full & src_age[NUMBER_BITS-1]);
  end

  assign empty = ~has_head & ~source_full;

endmodule
