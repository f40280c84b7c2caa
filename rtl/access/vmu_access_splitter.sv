// Vector splitter and the vector crossbar source (src4).
// The oldest command that still has requests to issue is cut into one request per
// cycle, a line load for every line or a store beat for every line half that holds
// elements. We count the position in lines (loads) or line halves (stores) and the
// elements remaining from there, so each lane's share is a small compare.
// A load reserves a return-buffer slot and tells the buffer which beats each lane
// takes from that line. A store half waits until every lane with a word in it has
// the word in its store buffer. The flush markers leave through the same register.
module vmu_access_splitter
  import vmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    issue_valid,
  input  logic                    issue_store,
  input  logic [26:0]             issue_first_line,
  input  logic [21:0]             issue_next_block,
  input  logic [2:0]              issue_offset,
  input  logic [7:0]              issue_length,
  input  logic                    older_pending,
  output logic                    issue_done,
  output logic                    grant_line,

  // return-buffer reservation
  input  logic                    slot_room,
  input  logic [3:0]              slot_tail,
  output logic                    reserve,
  output logic                    reserve_port,
  output logic [1:0]              reserve_rotation,
  output logic [LANES-1:0]        reserve_beat,
  output logic [LANES-1:0]        reserve_high,
  output logic [LANES-1:0]        reserve_straddle,
  output logic [LANES-1:0][3:0]   reserve_index,

  // store data
  input  logic [LANES-1:0][31:0]  store_word,
  input  logic [LANES-1:0]        store_available,
  output logic [LANES-1:0]        store_pop,
  output logic [LANES-1:0]        store_pop_extra,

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

  // A store starts at the half that holds its first word, a load at line 0.
  logic                   first;
  logic [5:0]             position;
  logic signed [8:0]      remaining;
  logic [5:0]             position_now;
  logic signed [8:0]      remaining_now;
  logic signed [8:0]      step;
  logic signed [8:0]      room_left;

  logic [4:0]             line_index;
  logic [5:0]             line_low;
  logic [26:0]            line;
  logic                   last;
  logic                   can_load;
  logic                   ready_to_fire;
  logic                   fire;
  logic                   load;
  logic                   words_ready;
  logic [LANES-1:0]       need;
  logic [LANES-1:0]       extra;
  logic [127:0]           store_data;
  logic [15:0]            store_be;
  logic                   src_line_end;
  logic                   source_clock;
  logic                   progress_clock;

  // where the command stands
  assign position_now = first ? {5'd0, issue_store & issue_offset[2]} : position;
  assign remaining_now = first ? $signed({1'b0, issue_length}) : remaining;
  assign step = issue_store ? 9'sd4 : 9'sd8;
  assign line_index = issue_store ? position_now[5:1] : position_now[4:0];
  assign line_low = {1'b0, issue_first_line[4:0]} + {1'b0, line_index};
  assign line = {line_low[5] ? issue_next_block : issue_first_line[26:5], line_low[4:0]};

  // The request is the command's last when the elements remaining fit in what is
  // left of its half or line.
  assign room_left = issue_store ? 9'(3'd4 - {1'b0, issue_offset[1:0]}) : 9'(4'd8 - {1'b0, issue_offset});
  assign last = (remaining_now <= room_left);

  // store halves
  // Column c of a half holds the word of lane (c - offset) mod 4, element
  // 4 * half + c - offset of the command, so a lane whose column wraps below the
  // offset is one element behind. Each lane gives at most one word to a half. The
  // last word of an odd count also drops the unused upper word of its beat.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic               behind;
      logic signed [8:0]  shift;
      behind = (3'(lane) + {1'b0, issue_offset[1:0]}) >= 3'd4;
      shift = behind ? 9'(lane - 4) : 9'(lane);
      need[lane] = ~(behind & first) & (remaining_now > shift);
      extra[lane] = need[lane]
                  & (remaining_now <= shift + 9'sd4)
                  & ~(position_now[0] ^ issue_offset[2] ^ behind);
    end
  end

  always_comb begin
    for (int column = 0; column < LANES; column++) begin
      logic [1:0] lane;
      lane = 2'(column) - issue_offset[1:0];
      store_data[32*column +: 32] = store_word[lane];
      store_be[4*column +: 4] = {4{need[lane]}};
    end
  end

  assign words_ready = &(~need | store_available);

  // what each lane takes from a loaded line
  // Element 8 * beat + lane starts a lane beat. Its word lies in the next line when
  // offset + lane reaches 8, so the beat starts a line later.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0]         start;
      logic               next_line;
      logic signed [8:0]  shift;
      start = {1'b0, issue_offset} + 4'(lane);
      next_line = (start >= 4'd8);
      shift = next_line ? 9'(lane - 8) : 9'(lane);
      reserve_beat[lane] = ~(next_line & first) & (remaining_now > shift);
      reserve_high[lane] = remaining_now > shift + 9'sd4;
      reserve_straddle[lane] = (start >= 4'd4) & ~next_line;
      reserve_index[lane] = position_now[3:0] - {3'd0, next_line};
    end
  end

  assign reserve_port = line[1];
  assign reserve_rotation = issue_offset[1:0];

  // issue
  // Everything but the crossbar grant is settled first, so the grant only
  // qualifies the result.
  assign can_load = ~src_valid | src_ready;
  assign ready_to_fire = ~marker_request
                       & issue_valid
                       & ~older_pending
                       & (issue_store ? words_ready : slot_room);
  assign fire = ready_to_fire & can_load;
  assign marker_taken = marker_request & can_load;
  assign load = fire | marker_taken;
  assign issue_done = fire & last;
  assign reserve = fire & ~issue_store;
  assign store_pop = {LANES{fire & issue_store}} & need;
  assign store_pop_extra = {LANES{fire & issue_store}} & extra;
  assign grant_line = src_valid & src_ready & src_line_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 1'b1;
      src_valid <= 1'b0;
      src_flush <= 1'b0;
    end else begin
      if (fire) begin
        first <= last;
      end
      if (load) begin
        src_valid <= 1'b1;
        src_flush <= marker_request;
      end else if (src_ready) begin
        src_valid <= 1'b0;
      end
    end
  end

  // The grant reaches the wide registers only through their clock gates.
  vmu_clock_gate u_progress_gate (
    .clk       (clk),
    .enable    (fire),
    .scan_en   (scan_en),
    .gated_clk (progress_clock)
  );

  always_ff @(posedge progress_clock) begin
    position <= position_now + 6'd1;
    remaining <= remaining_now - step;
  end

  // source output register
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
    src_word <= {issue_store & position_now[0], 1'b0};
    src_slot <= slot_tail;
    src_be <= store_be;
    src_line_end <= ~marker_request & (~issue_store | position_now[0] | last);
    src_data <= store_data;
  end

  assign empty = ~src_valid;

endmodule
