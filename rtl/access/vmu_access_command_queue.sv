// Vector command queue, command numbers and grant progress.
// The free tail entry takes the command port every cycle, so an accept only moves
// the tail, and the command's last line and next block follow a cycle later. Lines
// are granted in command order, so only the head command counts grants. The
// command being issued is copied into issue registers from the port or its entry.
module vmu_access_command_queue
  import vmu_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int NUMBER_BITS = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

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
  input  logic                             grant,
  input  logic                             line_offered,

  // every queued command, for the ordering checks
  output logic [DEPTH-1:0]                 command_valid,
  output logic [DEPTH-1:0]                 command_store,
  output logic [DEPTH-1:0][NUMBER_BITS-1:0] command_number,
  output logic [DEPTH-1:0][26:0]           command_first_line,
  output logic [DEPTH-1:0][21:0]           command_next_block,
  output logic [DEPTH-1:0]                 command_known,
  output logic [DEPTH-1:0][5:0]            command_low,
  output logic [DEPTH-1:0][5:0]            command_high,

  // command to be loaded into the issue registers at this edge
  output logic                             issue_load,
  output logic                             load_store,
  output logic [2:0]                       load_offset,
  output logic [7:0]                       load_length,
  output logic [4:0]                       load_first_low,
  output logic                             load_single,

  // oldest command that still has requests to issue
  output logic                             issue_valid,
  output logic                             issue_store,
  output logic [NUMBER_BITS-1:0]           issue_number,
  output logic [26:0]                      issue_first_line,
  output logic [21:0]                      issue_next_block,
  output logic [2:0]                       issue_offset,
  output logic [7:0]                       issue_length
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][2:0]             entry_offset;
  logic [DEPTH-1:0][7:0]             entry_length;
  logic [DEPTH-1:0]                  entry_single;

  logic [POINTER_BITS:0]             head;
  logic [POINTER_BITS:0]             tail;
  logic                              head_clock;
  logic [DEPTH-1:0]                  head_mask;
  logic [DEPTH-1:0]                  tail_mask;
  logic [DEPTH-1:0]                  issue_mask;
  logic [DEPTH-1:0]                  following_mask;
  logic [DEPTH-1:0]                  following_shape_mask;
  logic                              issue_from_port;
  logic                              following_at_tail;
  logic                              shape_from_port;
  logic                              following_store;
  logic [NUMBER_BITS-1:0]            following_number;
  logic [26:0]                       following_first_line;
  logic [2:0]                        following_offset;
  logic [7:0]                        following_length;
  logic                              following_single;
  logic [NUMBER_BITS-1:0]            load_number;
  logic [26:0]                       load_first_line;
  logic                              issue_clock;
  logic [POINTER_BITS:0]             occupancy;
  logic                              tail_free;
  logic [NUMBER_BITS-1:0]            number;
  logic                              head_done;
  logic                              retire_granted;
  logic                              retire;
  logic                              ready_kept;
  logic                              ready_retired;
  logic                              idle_kept;
  logic                              idle_retired;
  logic                              accepted;
  logic [POINTER_BITS-1:0]           accepted_index;
  logic [21:0]                       accepted_block;
  logic                              accepted_low_full;
  logic                              accepted_middle_full;
  logic [7:0]                        accepted_length;
  logic [2:0]                        accepted_offset;
  logic [4:0]                        accepted_first_low;
  logic [7:0]                        accepted_last_word;
  logic [21:0]                       next_block;

  logic [7:0]                        length;
  logic [2:0]                        offset;
  logic [3:0]                        first_room;
  logic                              single;
  logic [1:0]                        unused_address;

  // decode the new command
  assign accept = vcmd_valid & vcmd_ready;
  assign length = (vcmd_len == 7'd0) ? 8'd128 : {1'b0, vcmd_len};
  assign offset = vcmd_addr[4:2];
  assign unused_address = vcmd_addr[1:0];
  assign accept_length = length;
  assign number_next = number + NUMBER_BITS'(accept);

  // A command needs a single request when its words fit in the rest of its first
  // half (store) or line (load).
  assign first_room = vcmd_store ? 4'(3'd4 - {1'b0, offset[1:0]}) : 4'd8 - {1'b0, offset};
  assign single = (vcmd_len != 7'd0) & (vcmd_len[6:4] == 3'd0) & (vcmd_len[3:0] <= first_room);

  // queue pointers
  // The pointers carry a wrap bit, so the fill follows from them. The head moves
  // with the grant of a command's last line and is clocked only then, which keeps
  // the grant to a clock gate.
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      head_mask[index] = (head[POINTER_BITS-1:0] == POINTER_BITS'(index));
      tail_mask[index] = (tail[POINTER_BITS-1:0] == POINTER_BITS'(index));
    end
  end

  assign occupancy = tail - head;
  assign tail_free = (occupancy != (POINTER_BITS+1)'(DEPTH));

  // the head command leaves with the grant of its last line
  always_comb begin
    head_done = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      head_done = head_done | (head_mask[index] & (command_low[index] == command_high[index]));
    end
  end

  assign retire_granted = line_offered & head_done;
  assign retire = grant & retire_granted;

  vmu_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (retire | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= head + (POINTER_BITS+1)'(1);
    end
  end

  // The ready and idle flags are worked out for both outcomes of the crossbar
  // grant, which then only picks one.
  always_comb begin
    if (accept) begin
      ready_kept = open_next & (occupancy != (POINTER_BITS+1)'(DEPTH - 1));
      ready_retired = open_next & tail_free;
    end else begin
      ready_kept = open_next & tail_free;
      ready_retired = open_next;
    end
    idle_kept = ~accept & (occupancy == '0);
    idle_retired = ~accept & (occupancy == (POINTER_BITS+1)'(1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      number <= '0;
      command_valid <= '0;
      accepted <= 1'b0;
      vcmd_ready <= 1'b0;
      vcmd_idle <= 1'b1;
    end else begin
      number <= number_next;
      accepted <= accept;
      vcmd_ready <= retire ? ready_retired : ready_kept;
      vcmd_idle <= retire ? idle_retired : idle_kept;
      if (accept) begin
        tail <= tail + (POINTER_BITS+1)'(1);
      end
      for (int index = 0; index < DEPTH; index++) begin
        if (accept && tail_mask[index]) begin
          command_valid[index] <= 1'b1;
        end else if (retire && head_mask[index]) begin
          command_valid[index] <= 1'b0;
        end
      end
    end
  end

  // Lines are counted relative to the first line's block of 32 lines, so the
  // ordering checks compare the line with the next ungranted one and the last one
  // directly. The free tail entry starts at its first line, and the head entry
  // counts its grants behind a clock gate of its own.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic start;
    logic count;
    logic low_clock;

    assign start = tail_free & tail_mask[index];
    assign count = grant & line_offered & head_mask[index];

    vmu_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (start | count),
      .scan_en   (scan_en),
      .gated_clk (low_clock)
    );

    always_ff @(posedge low_clock) begin
      if (start) begin
        command_low[index] <= {1'b0, vcmd_addr[9:5]};
      end else begin
        command_low[index] <= command_low[index] + 6'd1;
      end
    end
  end

  // the free tail entry, one clock gate per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_fields
    logic field_clock;

    vmu_clock_gate u_field_gate (
      .clk       (clk),
      .enable    (tail_free & tail_mask[index]),
      .scan_en   (scan_en),
      .gated_clk (field_clock)
    );

    always_ff @(posedge field_clock) begin
      command_store[index] <= vcmd_store;
      command_number[index] <= number + NUMBER_BITS'(1);
      command_first_line[index] <= vcmd_addr[31:5];
      entry_offset[index] <= offset;
      entry_length[index] <= length;
      entry_single[index] <= single;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_known <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (tail_free && tail_mask[index]) begin
          command_known[index] <= 1'b0;
        end else if (accepted && accepted_index == POINTER_BITS'(index)) begin
          command_known[index] <= 1'b1;
        end
      end
    end
  end

  // last line and next block
  // Both are worked out a cycle after the accept, to keep the arithmetic off the
  // command port. The splitter needs the next block at the earliest for its second
  // request, and the last line only for the grant count, which starts later still.
  // The carries into the upper two groups of the block are registered with it, so
  // no carry chain spans the groups.
  always_ff @(posedge clk) begin
    accepted_index <= tail[POINTER_BITS-1:0];
    accepted_block <= vcmd_addr[31:10];
    accepted_low_full <= &vcmd_addr[17:10];
    accepted_middle_full <= &vcmd_addr[24:18];
    accepted_length <= length;
    accepted_offset <= offset;
    accepted_first_low <= vcmd_addr[9:5];
  end

  assign accepted_last_word = {5'd0, accepted_offset} + accepted_length - 8'd1;

  assign next_block[7:0] = accepted_block[7:0] + 8'd1;
  assign next_block[14:8] = accepted_block[14:8] + 7'(accepted_low_full);
  assign next_block[21:15] = accepted_block[21:15] + 7'(accepted_low_full & accepted_middle_full);

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (accepted && accepted_index == POINTER_BITS'(index)) begin
        command_high[index] <= {1'b0, accepted_first_low} + {1'b0, accepted_last_word[7:3]};
        command_next_block[index] <= next_block;
      end
    end
  end

  // issue registers
  // With no command to issue, the pointer rests on the free tail entry, and the
  // next accept loads the registers from the port. When the command finishes, the
  // following entry is loaded, or the port if that entry is the tail. The pointer
  // to the following entry is a register of its own, because it selects every
  // field of that entry, and a second copy selects the fields that shape the
  // splitter's first request, each with a port select of its own.
  assign following_at_tail = |(following_mask & tail_mask);
  assign shape_from_port = ~issue_valid | (|(following_shape_mask & tail_mask));

  always_comb begin
    following_store = 1'b0;
    following_number = '0;
    following_first_line = '0;
    following_offset = '0;
    following_length = '0;
    following_single = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      following_store = following_store | (following_shape_mask[index] & command_store[index]);
      following_number = following_number | ({NUMBER_BITS{following_mask[index]}} & command_number[index]);
      following_first_line = following_first_line | ({27{following_mask[index]}} & command_first_line[index]);
      following_offset = following_offset | ({3{following_shape_mask[index]}} & entry_offset[index]);
      following_length = following_length | ({8{following_shape_mask[index]}} & entry_length[index]);
      following_single = following_single | (following_shape_mask[index] & entry_single[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (!issue_valid) begin
      issue_valid <= accept;
    end else if (issue_done) begin
      issue_valid <= ~following_at_tail | accept;
    end
  end

  // The crossbar grant reaches the issue registers and the pointers only through
  // the clock gate. The choice of source is settled from registers, and with no
  // command to issue the pointers keep their place.
  assign issue_load = ~issue_valid | issue_done;
  assign issue_from_port = ~issue_valid | following_at_tail;

  vmu_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    if (!rst_n) begin
      issue_mask <= DEPTH'(1);
      following_mask <= DEPTH'(2);
      following_shape_mask <= DEPTH'(2);
    end else if (issue_valid) begin
      issue_mask <= following_mask;
      following_mask <= {following_mask[DEPTH-2:0], following_mask[DEPTH-1]};
      following_shape_mask <= {following_shape_mask[DEPTH-2:0], following_shape_mask[DEPTH-1]};
    end
  end

  assign load_store = shape_from_port ? vcmd_store : following_store;
  assign load_number = issue_from_port ? number + NUMBER_BITS'(1) : following_number;
  assign load_first_line = issue_from_port ? vcmd_addr[31:5] : following_first_line;
  assign load_offset = shape_from_port ? offset : following_offset;
  assign load_length = shape_from_port ? length : following_length;
  assign load_first_low = load_first_line[4:0];
  assign load_single = shape_from_port ? single : following_single;

  always_ff @(posedge issue_clock) begin
    issue_store <= load_store;
    issue_number <= load_number;
    issue_first_line <= load_first_line;
    issue_offset <= load_offset;
    issue_length <= load_length;
  end

  // The entry has the next block a cycle after the accept, which is in time for
  // the second request.
  always_comb begin
    issue_next_block = '0;
    for (int index = 0; index < DEPTH; index++) begin
      issue_next_block = issue_next_block | ({22{issue_mask[index]}} & command_next_block[index]);
    end
  end

endmodule
