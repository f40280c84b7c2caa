// Vector return buffer with twelve line slots between the banks and the lanes.
// The splitter reserves the slots in order, one per line request. A line half
// lands in a register of its channel and is stored a cycle later, rotated so that
// each lane reads its own 32-bit column. Each lane walks the slots in order, taking
// halves from the channel, the landing register or the slot, and the oldest slot is
// released once it is full and no lane needs it.
module vmu_access_return_buffer
  import vmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // reservation by the splitter, with and without this cycle's crossbar grant
  input  logic                 grant,
  input  logic                 reserve_granted,
  input  logic                 reserve_waiting,
  input  logic                 reserve_port,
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
  logic [SLOTS-1:0]                 port;
  logic [SLOTS-1:0][3:0]            rotation;
  logic [SLOTS-1:0][LANES-1:0]      has_beat;
  logic [SLOTS-1:0][LANES-1:0]      has_high;
  logic [SLOTS-1:0][LANES-1:0]      straddle;
  logic [SLOTS-1:0][LANES-1:0][3:0] beat_index;
  logic [SLOTS-1:0]                 filled_low;
  logic [SLOTS-1:0]                 filled_high;
  logic [SLOTS-1:0][127:0]          low_half;
  logic [SLOTS-1:0][127:0]          high_half;

  pointer_t                         head;
  pointer_t                         tail;
  pointer_t [LANES-1:0]             lane_pointer;
  logic [LANES-1:0][SLOTS-1:0]      lane_mask;
  logic [LANES-1:0][SLOTS-1:0]      lane_data_mask;
  pointer_t                         tail_granted;
  pointer_t                         tail_waiting;
  logic                             release_head;
  logic [SLOTS-1:0]                 tail_mask;
  logic [SLOTS-1:0]                 head_mask;

  logic                             land0_valid;
  logic [3:0]                       land0_slot;
  logic                             land0_half;
  logic [127:0]                     land0_data;
  logic                             land1_valid;
  logic [3:0]                       land1_slot;
  logic                             land1_half;
  logic [127:0]                     land1_data;
  logic [LANES-1:0][3:0]            land0_rotation;
  logic [LANES-1:0][3:0]            land1_rotation;
  logic                             land0_clock;
  logic                             land1_clock;
  logic [SLOTS-1:0]                 land0_mask;
  logic [SLOTS-1:0]                 land1_mask;
  logic [3:0]                       arriving_rotation0;
  logic [3:0]                       arriving_rotation1;
  logic [SLOTS-1:0]                 arrive_low;
  logic [SLOTS-1:0]                 arrive_high;
  logic [SLOTS-1:0]                 write_low;
  logic [SLOTS-1:0]                 write_high;
  logic [127:0]                     rotated0;
  logic [127:0]                     rotated1;
  logic [SLOTS-1:0]                 low_clock;
  logic [SLOTS-1:0]                 high_clock;
  logic [LANES-1:0]                 lane_at_head;
  logic [LANES-1:0]                 lane_advance;

  assign tail_slot = tail.index;
  assign tail_mask = decode(tail.index);
  assign head_mask = decode(head.index);
  assign room = (head.index != tail.index) | (head.wrap == tail.wrap);

  // pointers
  // The wrap bits tell a full buffer from an empty one.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_at_head[lane] = (lane_pointer[lane] == head);
    end
  end

  assign release_head = (head != tail)
                      & (|(head_mask & filled_low & filled_high))
                      & ~(|lane_at_head);

  // Both outcomes of the crossbar grant are worked out, and the grant picks one.
  assign tail_granted = reserve_granted ? advance(tail) : tail;
  assign tail_waiting = reserve_waiting ? advance(tail) : tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      tail <= grant ? tail_granted : tail_waiting;
      if (release_head) begin
        head <= advance(head);
      end
    end
  end

  // what each lane takes from the line
  // The tail slot is written every cycle while it is free, so a reservation only
  // moves the tail pointer and the crossbar grant stays off these enables.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (room && tail_mask[slot]) begin
        port[slot] <= reserve_port;
        rotation[slot] <= 4'b0001 << reserve_rotation;
        has_beat[slot] <= reserve_beat;
        has_high[slot] <= reserve_high;
        straddle[slot] <= reserve_straddle;
        beat_index[slot] <= reserve_index;
      end
    end
  end

  // landing registers
  // A half is stored a cycle after it arrives, which keeps the slot decode and the
  // rotation off the short path from the crossbar station.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land0_valid <= 1'b0;
      land1_valid <= 1'b0;
    end else begin
      land0_valid <= vret0_valid;
      land1_valid <= vret1_valid;
    end
  end

  vmu_clock_gate u_land0_gate (
    .clk       (clk),
    .enable    (vret0_valid),
    .scan_en   (scan_en),
    .gated_clk (land0_clock)
  );

  vmu_clock_gate u_land1_gate (
    .clk       (clk),
    .enable    (vret1_valid),
    .scan_en   (scan_en),
    .gated_clk (land1_clock)
  );

  // The rotation of the arriving slot is landed once for every lane, so each copy
  // selects only that lane's column.
  always_comb begin
    logic [SLOTS-1:0] slot0;
    logic [SLOTS-1:0] slot1;
    slot0 = decode(vret0_slot);
    slot1 = decode(vret1_slot);
    arriving_rotation0 = '0;
    arriving_rotation1 = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      arriving_rotation0 = arriving_rotation0 | ({4{slot0[slot]}} & rotation[slot]);
      arriving_rotation1 = arriving_rotation1 | ({4{slot1[slot]}} & rotation[slot]);
    end
  end

  always_ff @(posedge land0_clock) begin
    land0_slot <= vret0_slot;
    land0_half <= vret0_half;
    land0_data <= vret0_data;
    land0_rotation <= {LANES{arriving_rotation0}};
  end

  always_ff @(posedge land1_clock) begin
    land1_slot <= vret1_slot;
    land1_half <= vret1_half;
    land1_data <= vret1_data;
    land1_rotation <= {LANES{arriving_rotation1}};
  end

  // landed halves, rotated into lane columns
  // Word c of a half belongs to lane (c - offset) mod 4. A line comes back on the
  // channel of its bank pair, which the slot records.
  assign land0_mask = decode(land0_slot);
  assign land1_mask = decode(land1_slot);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rotated0[32*lane +: 32] = '0;
      rotated1[32*lane +: 32] = '0;
      for (int shift = 0; shift < 4; shift++) begin
        rotated0[32*lane +: 32] = rotated0[32*lane +: 32]
                                | ({32{land0_rotation[lane][shift]}} & land0_data[32*((lane + shift) % 4) +: 32]);
        rotated1[32*lane +: 32] = rotated1[32*lane +: 32]
                                | ({32{land1_rotation[lane][shift]}} & land1_data[32*((lane + shift) % 4) +: 32]);
      end
    end
  end

  // A half counts as present from the cycle after it arrives, when it is still in
  // the landing register, so the readers need no compare against that register.
  always_comb begin
    logic [SLOTS-1:0] slot0;
    logic [SLOTS-1:0] slot1;
    slot0 = decode(vret0_slot);
    slot1 = decode(vret1_slot);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (port[slot]) begin
        arrive_low[slot] = vret1_valid & ~vret1_half & slot1[slot];
        arrive_high[slot] = vret1_valid & vret1_half & slot1[slot];
      end else begin
        arrive_low[slot] = vret0_valid & ~vret0_half & slot0[slot];
        arrive_high[slot] = vret0_valid & vret0_half & slot0[slot];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (port[slot]) begin
        write_low[slot] = land1_valid & ~land1_half & land1_mask[slot];
        write_high[slot] = land1_valid & land1_half & land1_mask[slot];
      end else begin
        write_low[slot] = land0_valid & ~land0_half & land0_mask[slot];
        write_high[slot] = land0_valid & land0_half & land0_mask[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_low <= '0;
      filled_high <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (release_head && head_mask[slot]) begin
          filled_low[slot] <= 1'b0;
          filled_high[slot] <= 1'b0;
        end else begin
          if (arrive_low[slot]) begin
            filled_low[slot] <= 1'b1;
          end
          if (arrive_high[slot]) begin
            filled_high[slot] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    vmu_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (write_low[slot]),
      .scan_en   (scan_en),
      .gated_clk (low_clock[slot])
    );

    vmu_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (write_high[slot]),
      .scan_en   (scan_en),
      .gated_clk (high_clock[slot])
    );

    logic [127:0] low_value;
    logic [127:0] high_value;

    always_ff @(posedge low_clock[slot]) begin
      low_value <= port[slot] ? rotated1 : rotated0;
    end

    always_ff @(posedge high_clock[slot]) begin
      high_value <= port[slot] ? rotated1 : rotated0;
    end

    assign low_half[slot] = low_value;
    assign high_half[slot] = high_value;
  end

  // lane pointers
  // Each lane's pointer registers are clocked only when the lane moves on, so the
  // accepted beat, which comes late, drives a clock gate alone.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pointer
    logic pointer_clock;

    vmu_clock_gate u_pointer_gate (
      .clk       (clk),
      .enable    (lane_advance[lane] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (pointer_clock)
    );

    always_ff @(posedge pointer_clock) begin
      if (!rst_n) begin
        lane_pointer[lane] <= '0;
        lane_mask[lane] <= SLOTS'(1);
        lane_data_mask[lane] <= SLOTS'(1);
      end else begin
        lane_pointer[lane] <= advance(lane_pointer[lane]);
        lane_mask[lane] <= {lane_mask[lane][SLOTS-2:0], lane_mask[lane][SLOTS-1]};
        lane_data_mask[lane] <= {lane_data_mask[lane][SLOTS-2:0], lane_data_mask[lane][SLOTS-1]};
      end
    end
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
    logic [SLOTS-1:0] low_mask;
    logic [SLOTS-1:0] data_mask;
    logic [SLOTS-1:0] low_data_mask;
    logic             reserved;
    logic             next_reserved;
    logic             beat;
    logic             high;
    logic             split;
    logic [3:0]       index;
    logic [3:0]       slot_rotation;
    logic [3:0]       word;
    logic [31:0]      stored_low;
    logic [31:0]      stored_high;
    logic             low_filled;
    logic             high_filled;
    logic [3:0]       low_index;
    logic             low_landed;
    logic             high_landed;
    logic             current0;
    logic             current1;
    logic             next0;
    logic             next1;
    logic             low_arriving0;
    logic             low_arriving1;
    logic             high_arriving0;
    logic             high_arriving1;
    logic [31:0]      arriving0;
    logic [31:0]      arriving1;
    logic [31:0]      low_kept;
    logic [31:0]      high_kept;
    logic             low_port;
    logic             high_port;
    logic [31:0]      low_word;
    logic [31:0]      high_word;
    logic             base;
    logic             low_early;
    logic             high_early;

    assign current = lane_pointer[lane];
    assign next = advance(current);
    assign current_mask = lane_mask[lane];
    assign next_mask = {current_mask[SLOTS-2:0], current_mask[SLOTS-1]};
    assign reserved = (current != tail);
    assign next_reserved = (next != tail);

    always_comb begin
      beat = 1'b0;
      high = 1'b0;
      split = 1'b0;
      index = '0;
      slot_rotation = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        beat = beat | (current_mask[slot] & has_beat[slot][lane]);
        high = high | (current_mask[slot] & has_high[slot][lane]);
        split = split | (current_mask[slot] & straddle[slot][lane]);
        index = index | ({4{current_mask[slot]}} & beat_index[slot][lane]);
        slot_rotation = slot_rotation | ({4{current_mask[slot]}} & rotation[slot]);
      end
    end

    // column of this lane, one-hot
    always_comb begin
      for (int column = 0; column < 4; column++) begin
        word[column] = slot_rotation[(column - lane + 4) % 4];
      end
    end

    // The words are selected by a copy of the pointer, which keeps their 64 loads
    // off the control fields.
    assign data_mask = lane_data_mask[lane];
    assign low_mask = split ? next_mask : current_mask;
    assign low_data_mask = split ? {data_mask[SLOTS-2:0], data_mask[SLOTS-1]} : data_mask;
    assign low_index = split ? next.index : current.index;

    // halves already stored
    always_comb begin
      stored_low = '0;
      stored_high = '0;
      low_filled = 1'b0;
      high_filled = 1'b0;
      low_port = 1'b0;
      high_port = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        stored_low = stored_low | ({32{low_data_mask[slot]}} & low_half[slot][32*lane +: 32]);
        stored_high = stored_high | ({32{data_mask[slot]}} & high_half[slot][32*lane +: 32]);
        low_filled = low_filled | (low_mask[slot] & filled_low[slot]);
        high_filled = high_filled | (current_mask[slot] & filled_high[slot]);
        low_port = low_port | (low_mask[slot] & port[slot]);
        high_port = high_port | (current_mask[slot] & port[slot]);
      end
    end

    // halves in the landing registers, on the channel of their slot
    assign low_landed = low_port ? (land1_valid & ~land1_half & (land1_slot == low_index))
                                 : (land0_valid & ~land0_half & (land0_slot == low_index));
    assign high_landed = high_port ? (land1_valid & land1_half & (land1_slot == current.index))
                                   : (land0_valid & land0_half & (land0_slot == current.index));

    always_comb begin
      if (low_landed) begin
        low_kept = low_port ? rotated1[32*lane +: 32] : rotated0[32*lane +: 32];
      end else begin
        low_kept = stored_low;
      end
      if (high_landed) begin
        high_kept = high_port ? rotated1[32*lane +: 32] : rotated0[32*lane +: 32];
      end else begin
        high_kept = stored_high;
      end
    end

    // halves arriving now, compared against both slot numbers
    assign current0 = vret0_valid & (vret0_slot == current.index);
    assign current1 = vret1_valid & (vret1_slot == current.index);
    assign next0 = vret0_valid & (vret0_slot == next.index);
    assign next1 = vret1_valid & (vret1_slot == next.index);
    assign low_arriving0 = ~vret0_half & (split ? next0 : current0);
    assign low_arriving1 = ~vret1_half & (split ? next1 : current1);
    assign high_arriving0 = vret0_half & current0;
    assign high_arriving1 = vret1_half & current1;

    // Both slots of a beat belong to one command, so the lane picks the arriving
    // word with the column of its own slot.
    always_comb begin
      arriving0 = '0;
      arriving1 = '0;
      for (int column = 0; column < 4; column++) begin
        arriving0 = arriving0 | ({32{word[column]}} & vret0_data[32*column +: 32]);
        arriving1 = arriving1 | ({32{word[column]}} & vret1_data[32*column +: 32]);
      end
    end

    // A half that is not present yet can only be arriving, on the channel of its
    // slot, so the word is chosen without the slot compare.
    always_comb begin
      if (low_filled) begin
        low_word = low_kept;
      end else begin
        low_word = low_port ? arriving1 : arriving0;
      end
      if (high_filled) begin
        high_word = high_kept;
      end else begin
        high_word = high_port ? arriving1 : arriving0;
      end
    end

    // A beat needs its low half unless it straddles alone, its high half if it
    // straddles or has two words, and a straddling pair needs the next slot. All
    // of it but the arrivals is settled from registers.
    assign base = reserved & beat & (~(split & high) | next_reserved);
    assign low_early = (split & ~high) | low_filled;
    assign high_early = (~split & ~high) | high_filled;

    assign beat_valid[lane] = base
                            & (low_early | low_arriving0 | low_arriving1)
                            & (high_early | high_arriving0 | high_arriving1);
    assign beat_data[lane] = split ? {low_word, high_word} : {high_word, low_word};
    assign beat_uthread[lane] = {index, 1'b0};
    assign beat_mask[lane] = {high, 1'b1};
    assign lane_advance[lane] = (reserved & ~beat) | beat_accept[lane];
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

  // A line half always comes back on the channel of its bank pair
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) vret0_valid |-> !port[vret0_slot]);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) vret1_valid |-> port[vret1_slot]);

endmodule
