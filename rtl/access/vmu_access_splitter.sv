// Vector splitter and the vector crossbar source (src4).
// We cut the oldest command with requests left into one request a cycle: a line
// load for every line, or a store beat for every line half that holds elements.
// Each lane's share of a request is worked out a cycle ahead, so the crossbar grant
// only picks between outcomes. The flush markers leave through the same register.
module vmu_access_splitter
  import vmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // command loaded into the issue registers at this edge
  input  logic                    issue_load,
  input  logic                    load_store,
  input  logic [2:0]              load_offset,
  input  logic [7:0]              load_length,
  input  logic [4:0]              load_first_low,
  input  logic                    load_single,

  input  logic                    issue_valid,
  input  logic                    issue_store,
  input  logic [26:0]             issue_first_line,
  input  logic [21:0]             issue_next_block,
  input  logic [2:0]              issue_offset,
  input  logic [7:0]              issue_length,
  input  logic                    older_pending,
  output logic                    issue_done,
  output logic                    line_offered,

  // return-buffer reservation
  input  logic                    slot_room,
  input  logic [3:0]              slot_tail,
  output logic                    reserve_granted,
  output logic                    reserve_waiting,
  output logic                    reserve_port,
  output logic [1:0]              reserve_rotation,
  output logic [LANES-1:0]        reserve_beat,
  output logic [LANES-1:0]        reserve_high,
  output logic [LANES-1:0]        reserve_straddle,
  output logic [LANES-1:0][3:0]   reserve_index,

  // store data
  input  logic [LANES-1:0][31:0]  store_word,
  input  logic [LANES-1:0]        store_available,
  output logic                    store_take,
  output logic [LANES-1:0]        store_need,
  output logic [LANES-1:0]        store_extra,

  // flush markers
  input  logic                    marker_request,
  input  logic [1:0]              marker_bank,
  output logic                    marker_taken,
  output logic                    empty,

  output logic                    src_valid,
  input  logic                    src_ready,
  output logic [1:0]              src_bank,
  output logic [1:0]              src_kind,
  output logic                    src_flush,
  output logic [24:0]             src_line,
  output logic [1:0]              src_word,
  output logic [127:0]            src_data,
  output logic [15:0]             src_be,
  output logic [3:0]              src_slot
);

  typedef struct packed {
    logic [LANES-1:0] need;
    logic [LANES-1:0] extra;
    logic [LANES-1:0] enable;
    logic [LANES-1:0] beat;
    logic [LANES-1:0] high;
  } share_t;

  // Share of each lane in a later request of the command, with the given number of
  // elements from its start (near, clipped to five bits, since every bound lies
  // within 8 of zero). Store: column c of a half holds the word of lane
  // (c - offset) mod 4, element 4 * half + c - offset, so a lane whose column
  // wraps below the offset (behind) is one element behind. Each lane gives at most
  // one word to a half, and the last word of an odd count also drops the unused
  // upper word of its beat. Load: element 8 * beat + lane starts a lane beat, and
  // its word lies in the next line when offset + lane reaches 8.
  function automatic logic signed [4:0] near_of(logic signed [8:0] remaining);
    if (!remaining[8] && (|remaining[7:4])) begin
      return 5'sd15;
    end else if (remaining[8] && !(&remaining[7:4])) begin
      return -5'sd16;
    end else begin
      return remaining[4:0];
    end
  endfunction

  function automatic share_t step_share_of(logic signed [4:0] near, logic odd,
                                           logic [LANES-1:0] behind, logic [LANES-1:0] next_line,
                                           logic [LANES-1:0][3:0] column_lane);
    share_t result;
    for (int lane = 0; lane < LANES; lane++) begin
      if (behind[lane]) begin
        result.need[lane] = near > $signed(5'(lane - 4));
        result.extra[lane] = result.need[lane] & (near <= $signed(5'(lane))) & odd;
      end else begin
        result.need[lane] = near > $signed(5'(lane));
        result.extra[lane] = result.need[lane] & (near <= $signed(5'(lane + 4))) & ~odd;
      end
      if (next_line[lane]) begin
        result.beat[lane] = near > $signed(5'(lane - 8));
        result.high[lane] = near > $signed(5'(lane - 4));
      end else begin
        result.beat[lane] = near > $signed(5'(lane));
        result.high[lane] = near > $signed(5'(lane + 4));
      end
    end
    for (int column = 0; column < LANES; column++) begin
      result.enable[column] = |(column_lane[column] & result.need);
    end
    return result;
  endfunction

  // Share in the first request, from bounds on the command's length taken when it
  // is loaded. A lane that is behind, or whose first word lies in the next line,
  // has no part in it.
  function automatic share_t first_share_of(logic [8:0] above,
                                            logic [LANES-1:0] behind, logic [LANES-1:0] next_line,
                                            logic [LANES-1:0][3:0] column_lane);
    share_t result;
    for (int lane = 0; lane < LANES; lane++) begin
      result.need[lane] = ~behind[lane] & above[lane];
      result.extra[lane] = ~behind[lane] & above[lane] & ~above[lane + 4];
      result.beat[lane] = ~next_line[lane] & above[lane];
      result.high[lane] = next_line[lane] | above[lane + 4];
    end
    for (int column = 0; column < LANES; column++) begin
      result.enable[column] = |(column_lane[column] & result.need);
    end
    return result;
  endfunction

  // progress through the command
  // These registers describe the request about to issue. They step when one fires
  // and take the loaded command's first request when the last fires or none is
  // loaded. The element count is that of the following request. A request is the
  // last when its elements fit in the rest of its half or line (room), and the
  // flag for more requests is kept apart because it selects every register here.
  logic [5:0]             position;
  logic signed [8:0]      remaining;
  logic                   odd;
  logic [5:0]             line_low;
  logic                   fresh;
  share_t                 step_share;
  share_t                 share;
  logic [LANES-1:0][3:0]  index;
  logic [LANES-1:0][3:0]  column_lane;
  logic [LANES-1:0]       straddle;
  logic [LANES-1:0]       behind;
  logic [LANES-1:0]       next_line;
  logic [8:0]             above;
  logic [3:0]             room;
  logic                   more;
  logic signed [4:0]      near;
  logic                   stepping;
  logic                   advance;
  logic [3:0]             load_room;
  logic signed [8:0]      load_step;

  logic [26:0]            line;
  logic                   last;
  logic                   can_load;
  logic                   ready_to_fire;
  logic                   fire;
  logic                   load;
  logic                   words_ready;
  logic [127:0]           store_data;
  logic                   src_line_end;
  logic                   source_full;
  logic                   source_clock;
  logic                   progress_clock;

  assign line = {line_low[5] ? issue_next_block : issue_first_line[26:5], line_low[4:0]};
  assign share = fresh ? first_share_of(above, behind, next_line, column_lane) : step_share;
  assign last = ~more;
  assign stepping = issue_valid & more;
  assign near = near_of(remaining);
  assign load_room = load_store ? 4'(3'd4 - {1'b0, load_offset[1:0]}) : 4'd8 - {1'b0, load_offset};
  assign load_step = load_store ? 9'sd4 : 9'sd8;

  vmu_clock_gate u_progress_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (progress_clock)
  );

  // A store moves to the next line after the upper half of a line.
  always_ff @(posedge progress_clock) begin
    if (stepping) begin
      position <= position + 6'd1;
      remaining <= remaining - (issue_store ? 9'sd4 : 9'sd8);
      odd <= ~odd;
      line_low <= line_low + {5'd0, ~issue_store | position[0]};
      fresh <= 1'b0;
      more <= near > $signed({1'b0, room});
      step_share <= step_share_of(near, ~odd, behind, next_line, column_lane);
      for (int lane = 0; lane < LANES; lane++) begin
        index[lane] <= position[3:0] + 4'd1 - {3'd0, next_line[lane]};
      end
    end else begin
      position <= {5'd0, load_store & load_offset[2]};
      remaining <= $signed({1'b0, load_length}) - load_step;
      odd <= 1'b0;
      line_low <= {1'b0, load_first_low};
      fresh <= 1'b1;
      room <= load_room;
      more <= ~load_single;
      for (int bound = 0; bound < 9; bound++) begin
        above[bound] <= (|load_length[7:4]) | (load_length[3:0] > 4'(bound));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        index[lane] <= 4'd0;
        behind[lane] <= (3'(lane) + {1'b0, load_offset[1:0]}) >= 3'd4;
        next_line[lane] <= ({1'b0, load_offset} + 4'(lane)) >= 4'd8;
        straddle[lane] <= ({1'b0, load_offset} + 4'(lane) >= 4'd4) & ({1'b0, load_offset} + 4'(lane) < 4'd8);
      end
      for (int column = 0; column < LANES; column++) begin
        column_lane[column] <= 4'b0001 << (2'(column) - load_offset[1:0]);
      end
    end
  end

  // store halves
  always_comb begin
    for (int column = 0; column < LANES; column++) begin
      store_data[32*column +: 32] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        store_data[32*column +: 32] = store_data[32*column +: 32]
                                    | ({32{column_lane[column][lane]}} & store_word[lane]);
      end
    end
  end

  assign words_ready = &(~share.need | store_available);

  // what each lane takes from a loaded line
  assign reserve_beat = share.beat;
  assign reserve_high = share.high;
  assign reserve_straddle = straddle;
  assign reserve_index = index;
  assign reserve_port = line[1];
  assign reserve_rotation = issue_offset[1:0];

  // issue
  // Everything but the crossbar grant is settled first, so the grant only
  // qualifies the result.
  assign can_load = ~source_full | src_ready;
  assign ready_to_fire = ~marker_request
                       & issue_valid
                       & ~older_pending
                       & (issue_store ? words_ready : slot_room);
  assign fire = ready_to_fire & can_load;
  assign advance = fire | ~issue_valid;
  assign marker_taken = marker_request & can_load;
  assign load = fire | marker_taken;
  assign issue_done = fire & last;
  assign reserve_granted = ready_to_fire & ~issue_store;
  assign reserve_waiting = ready_to_fire & ~source_full & ~issue_store;
  assign store_take = fire & issue_store;
  assign store_need = share.need;
  assign store_extra = share.extra;
  assign line_offered = source_full & src_line_end;

  // The valid is kept twice, so that the port copy drives the port alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_valid <= 1'b0;
      source_full <= 1'b0;
      src_flush <= 1'b0;
    end else begin
      if (load) begin
        src_valid <= 1'b1;
        source_full <= 1'b1;
        src_flush <= marker_request;
      end else if (src_ready) begin
        src_valid <= 1'b0;
        source_full <= 1'b0;
      end
    end
  end

  // source output register
  // The grant reaches the wide registers only through their clock gates.
  vmu_clock_gate u_source_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (source_clock)
  );

  always_ff @(posedge source_clock) begin
    src_bank <= marker_request ? marker_bank : line[1:0];
    src_kind <= issue_store ? KIND_VSTORE : KIND_VLOAD;
    src_line <= line[26:2];
    src_word <= {issue_store & position[0], 1'b0};
    src_slot <= slot_tail;
    for (int column = 0; column < LANES; column++) begin
      src_be[4*column +: 4] <= {4{share.enable[column]}};
    end
    src_line_end <= ~marker_request & (~issue_store | position[0] | last);
    src_data <= store_data;
  end

  assign empty = ~source_full;

endmodule
