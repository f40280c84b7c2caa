// Vector return buffer with twelve line slots between the banks and the lanes.
// The splitter reserves the slots in order, one per line request, and writes with
// each reservation what every lane takes from that line. Line halves from the two
// vector return channels are stored rotated by the command's word offset, so each
// lane reads its own 32-bit column. Each lane walks the slots in order with its own
// pointer, and the oldest slot is released once it is full and no lane still needs it.
module vmu_access_return_buffer
  import vmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // reservation by the splitter
  input  logic                 reserve,
  input  logic [1:0]           reserve_rotation,
  input  logic [LANES-1:0]     reserve_beat,
  input  logic [LANES-1:0]     reserve_high,
  input  logic [LANES-1:0]     reserve_straddle,
  input  logic [LANES-1:0][3:0] reserve_index,
  output logic [3:0]           tail_slot,
  output logic                 room,

  // line halves from the response crossbar
  input  logic                 vret0_valid,
  input  logic [3:0]           vret0_slot,
  input  logic                 vret0_half,
  input  logic [127:0]         vret0_data,
  input  logic                 vret1_valid,
  input  logic [3:0]           vret1_slot,
  input  logic                 vret1_half,
  input  logic [127:0]         vret1_data,

  // lane beats
  output logic [LANES-1:0]       beat_valid,
  output logic [LANES-1:0][63:0] beat_data,
  output logic [LANES-1:0][4:0]  beat_uthread,
  output logic [LANES-1:0][1:0]  beat_mask,
  input  logic [LANES-1:0]       beat_accept
);

  localparam int SLOTS = RETURN_BUFFER_SLOTS;

  typedef struct packed {
    logic       wrap;
    logic [3:0] index;
  } pointer_t;

  function automatic pointer_t advance(pointer_t value);
    pointer_t result;
    if (value.index == 4'(SLOTS - 1)) begin
      result.index = 4'd0;
      result.wrap = ~value.wrap;
    end else begin
      result.index = value.index + 4'd1;
      result.wrap = value.wrap;
    end
    return result;
  endfunction

  function automatic logic [SLOTS-1:0] decode(logic [3:0] index);
    logic [SLOTS-1:0] result;
    for (int slot = 0; slot < SLOTS; slot++) begin
      result[slot] = (index == 4'(slot));
    end
    return result;
  endfunction

  // slot state
  logic [SLOTS-1:0]             filled_low;
  logic [SLOTS-1:0]             filled_high;
  logic [SLOTS-1:0][LANES-1:0][1:0] column;
  logic [SLOTS-1:0][LANES-1:0]  has_beat;
  logic [SLOTS-1:0][LANES-1:0]  has_high;
  logic [SLOTS-1:0][LANES-1:0]  straddle;
  logic [SLOTS-1:0][LANES-1:0][3:0] beat_index;
  logic [SLOTS-1:0][127:0]      low_half;
  logic [SLOTS-1:0][127:0]      high_half;

  pointer_t                     head;
  pointer_t                     tail;
  pointer_t [LANES-1:0]         lane_pointer;
  logic [4:0]                   occupancy;
  logic                         release_head;
  logic [SLOTS-1:0]             tail_mask;

  logic [127:0]                 rotated0;
  logic [127:0]                 rotated1;
  logic [SLOTS-1:0]             write0_low;
  logic [SLOTS-1:0]             write0_high;
  logic [SLOTS-1:0]             write1_low;
  logic [SLOTS-1:0]             write1_high;
  logic [SLOTS-1:0]             low_clock;
  logic [SLOTS-1:0]             high_clock;

  logic [LANES-1:0]             lane_at_head;
  logic [LANES-1:0]             lane_advance;
  logic [SLOTS-1:0]             head_mask;
  logic [SLOTS-1:0]             port0_mask;
  logic [SLOTS-1:0]             port1_mask;

  assign tail_slot = tail.index;
  assign tail_mask = decode(tail.index);
  assign head_mask = decode(head.index);
  assign port0_mask = decode(vret0_slot);
  assign port1_mask = decode(vret1_slot);
  assign room = (occupancy != 5'(SLOTS));

  // release the oldest slot once both halves are in and no lane points at it
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_at_head[lane] = (lane_pointer[lane] == head);
    end
  end

  assign release_head = (occupancy != 5'd0)
                      & (|(head_mask & filled_low & filled_high))
                      & ~(|lane_at_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      occupancy <= '0;
      lane_pointer <= '0;
    end else begin
      if (reserve) begin
        tail <= advance(tail);
      end
      if (release_head) begin
        head <= advance(head);
      end
      occupancy <= occupancy + 5'(reserve) - 5'(release_head);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_advance[lane]) begin
          lane_pointer[lane] <= advance(lane_pointer[lane]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_low <= '0;
      filled_high <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (reserve && tail_mask[slot]) begin
          filled_low[slot] <= 1'b0;
          filled_high[slot] <= 1'b0;
        end else begin
          if (write0_low[slot] || write1_low[slot]) begin
            filled_low[slot] <= 1'b1;
          end
          if (write0_high[slot] || write1_high[slot]) begin
            filled_high[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // what each lane takes from the line, written with the reservation
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (reserve && tail_mask[slot]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          column[slot][lane] <= 2'(lane) + reserve_rotation;
        end
        has_beat[slot] <= reserve_beat;
        has_high[slot] <= reserve_high;
        straddle[slot] <= reserve_straddle;
        beat_index[slot] <= reserve_index;
      end
    end
  end

  // line halves, rotated into lane columns
  // Word c of a half belongs to lane (c - offset) mod 4. Every slot keeps the
  // column of each lane, which splits the select of the rotation four ways.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] column0;
      logic [1:0] column1;
      column0 = '0;
      column1 = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        column0 = column0 | ({2{port0_mask[slot]}} & column[slot][lane]);
        column1 = column1 | ({2{port1_mask[slot]}} & column[slot][lane]);
      end
      rotated0[32*lane +: 32] = vret0_data[32*column0 +: 32];
      rotated1[32*lane +: 32] = vret1_data[32*column1 +: 32];
    end
  end
  assign write0_low = {SLOTS{vret0_valid & ~vret0_half}} & port0_mask;
  assign write0_high = {SLOTS{vret0_valid & vret0_half}} & port0_mask;
  assign write1_low = {SLOTS{vret1_valid & ~vret1_half}} & port1_mask;
  assign write1_high = {SLOTS{vret1_valid & vret1_half}} & port1_mask;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    vmu_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (write0_low[slot] | write1_low[slot]),
      .scan_en   (scan_en),
      .gated_clk (low_clock[slot])
    );

    vmu_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (write0_high[slot] | write1_high[slot]),
      .scan_en   (scan_en),
      .gated_clk (high_clock[slot])
    );

    logic [127:0] low_value;
    logic [127:0] high_value;

    always_ff @(posedge low_clock[slot]) begin
      low_value <= write0_low[slot] ? rotated0 : rotated1;
    end

    always_ff @(posedge high_clock[slot]) begin
      high_value <= write0_high[slot] ? rotated0 : rotated1;
    end

    assign low_half[slot] = low_value;
    assign high_half[slot] = high_value;
  end

  // lane readers
  // A straddling lane takes its first word from the high half of its slot and the
  // second from the low half of the next slot, while the others read one slot. A
  // half that arrives in this cycle is passed on at once, to save a cycle on the
  // last line.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pointer_t         current;
    pointer_t         next;
    logic [SLOTS-1:0] current_mask;
    logic [SLOTS-1:0] next_mask;
    logic [SLOTS-1:0] low_half_mask;
    logic             reserved;
    logic             next_reserved;
    logic             beat;
    logic             high;
    logic             split;
    logic [3:0]       index;
    logic [1:0]       word;
    logic [31:0]      arriving0;
    logic [31:0]      arriving1;
    logic [31:0]      stored_low;
    logic [31:0]      stored_high;
    logic             low_filled;
    logic             high_filled;
    logic [3:0]       low_index;
    logic             low_arriving0;
    logic             low_arriving1;
    logic             high_arriving0;
    logic             high_arriving1;
    logic [31:0]      low_word;
    logic [31:0]      high_word;
    logic             low_present;
    logic             high_present;
    logic             first_present;
    logic             second_present;

    assign current = lane_pointer[lane];
    assign next = advance(current);
    assign current_mask = decode(current.index);
    assign next_mask = decode(next.index);
    assign reserved = (current != tail);
    assign next_reserved = (next != tail);

    always_comb begin
      beat = 1'b0;
      high = 1'b0;
      split = 1'b0;
      index = '0;
      word = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        word = word | ({2{current_mask[slot]}} & column[slot][lane]);
        beat = beat | (current_mask[slot] & has_beat[slot][lane]);
        high = high | (current_mask[slot] & has_high[slot][lane]);
        split = split | (current_mask[slot] & straddle[slot][lane]);
        index = index | ({4{current_mask[slot]}} & beat_index[slot][lane]);
      end
    end

    assign low_half_mask = split ? next_mask : current_mask;

    always_comb begin
      stored_low = '0;
      stored_high = '0;
      low_filled = 1'b0;
      high_filled = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        stored_low = stored_low | ({32{low_half_mask[slot]}} & low_half[slot][32*lane +: 32]);
        stored_high = stored_high | ({32{current_mask[slot]}} & high_half[slot][32*lane +: 32]);
        low_filled = low_filled | (low_half_mask[slot] & filled_low[slot]);
        high_filled = high_filled | (current_mask[slot] & filled_high[slot]);
      end
    end

    // halves arriving now
    assign low_index = split ? next.index : current.index;
    assign low_arriving0 = vret0_valid & ~vret0_half & (vret0_slot == low_index);
    assign low_arriving1 = vret1_valid & ~vret1_half & (vret1_slot == low_index);
    assign high_arriving0 = vret0_valid & vret0_half & (vret0_slot == current.index);
    assign high_arriving1 = vret1_valid & vret1_half & (vret1_slot == current.index);

    // Both slots of a beat belong to one command, so the lane picks the arriving
    // word with the column of its own slot, which is known a cycle early.
    assign arriving0 = vret0_data[32*word +: 32];
    assign arriving1 = vret1_data[32*word +: 32];

    always_comb begin
      if (low_arriving0) begin
        low_word = arriving0;
      end else if (low_arriving1) begin
        low_word = arriving1;
      end else begin
        low_word = stored_low;
      end
      if (high_arriving0) begin
        high_word = arriving0;
      end else if (high_arriving1) begin
        high_word = arriving1;
      end else begin
        high_word = stored_high;
      end
    end

    assign low_present = low_filled | low_arriving0 | low_arriving1;
    assign high_present = high_filled | high_arriving0 | high_arriving1;
    assign first_present = split ? high_present : low_present;
    assign second_present = split ? low_present : high_present;

    assign beat_valid[lane] = reserved
                            & beat
                            & first_present
                            & (~high | (second_present & (~split | next_reserved)));
    assign beat_data[lane] = split ? {low_word, high_word} : {high_word, low_word};
    assign beat_uthread[lane] = {index, 1'b0};
    assign beat_mask[lane] = {high, 1'b1};
    assign lane_advance[lane] = reserved & (~beat | (beat_valid[lane] & beat_accept[lane]));
  end

endmodule
