// Vector splitter and the vector crossbar source (src4).
// The oldest command that still has requests to issue is cut into one request per
// cycle, a line load for every line or a store beat for every line half that holds
// elements.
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
  input  logic [4:0]              issue_last_line,
  input  logic [5:0]              issue_last_half,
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

  logic [5:0]             position;
  logic [5:0]             half_index;
  logic [4:0]             line_index;
  logic [5:0]             line_low;
  logic [26:0]            line;
  logic                   last;
  logic                   can_load;
  logic                   fire;
  logic                   load;
  logic                   words_ready;
  logic [LANES-1:0]       need;
  logic [LANES-1:0]       extra;
  logic [127:0]           store_data;
  logic [15:0]            store_be;
  logic                   src_line_end;
  logic                   data_clock;

  // where the command stands
  assign half_index = position + {5'd0, issue_offset[2]};
  assign line_index = issue_store ? half_index[5:1] : position[4:0];
  assign line_low = {1'b0, issue_first_line[4:0]} + {1'b0, line_index};
  assign line = {line_low[5] ? issue_next_block : issue_first_line[26:5], line_low[4:0]};
  assign last = issue_store ? (half_index == issue_last_half) : (position[4:0] == issue_last_line);

  // store halves
  // Each lane gives at most one word to a half. The last word of an odd count
  // also drops the unused upper word of its beat.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] column;
      logic [8:0] element;
      logic [7:0] after;
      column = 2'(lane) + issue_offset[1:0];
      element = {1'b0, half_index, 2'b00} + {7'd0, column} - {6'd0, issue_offset};
      after = element[7:0] + 8'd4;
      need[lane] = ~element[8] & (element[7:0] < issue_length);
      extra[lane] = need[lane] & (after >= issue_length) & ~element[2];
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
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] start;
      logic       next_line;
      logic [4:0] beat;
      logic [7:0] first_element;
      start = {1'b0, issue_offset} + 4'(lane);
      next_line = (start >= 4'd8);
      beat = position[4:0] - {4'd0, next_line};
      first_element = {beat, 3'b000} + 8'(lane);
      reserve_beat[lane] = ~(next_line & (position[4:0] == 5'd0)) & (first_element < issue_length);
      reserve_high[lane] = (first_element + 8'd4) < issue_length;
      reserve_straddle[lane] = (start >= 4'd4) & ~next_line;
      reserve_index[lane] = beat[3:0];
    end
  end

  assign reserve_port = line[1];
  assign reserve_rotation = issue_offset[1:0];

  // issue
  assign can_load = ~src_valid | src_ready;
  assign marker_taken = marker_request & can_load;
  assign fire = ~marker_request
              & issue_valid
              & ~older_pending
              & can_load
              & (issue_store ? words_ready : slot_room);
  assign load = fire | marker_taken;
  assign issue_done = fire & last;
  assign reserve = fire & ~issue_store;
  assign store_pop = {LANES{fire & issue_store}} & need;
  assign store_pop_extra = {LANES{fire & issue_store}} & extra;
  assign grant_line = src_valid & src_ready & src_line_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      src_valid <= 1'b0;
      src_flush <= 1'b0;
    end else begin
      if (fire) begin
        position <= last ? 6'd0 : position + 6'd1;
      end
      if (load) begin
        src_valid <= 1'b1;
        src_flush <= marker_taken;
      end else if (src_ready) begin
        src_valid <= 1'b0;
      end
    end
  end

  // source output register
  always_ff @(posedge clk) begin
    if (load) begin
      src_bank <= marker_taken ? marker_bank : line[1:0];
      src_kind <= issue_store ? KIND_VSTORE : KIND_VLOAD;
      src_line <= line[26:2];
      src_word <= {issue_store & half_index[0], 1'b0};
      src_slot <= slot_tail;
      src_be <= store_be;
      src_line_end <= ~marker_taken & (~issue_store | half_index[0] | last);
    end
  end

  vmu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    src_data <= store_data;
  end

  assign empty = ~src_valid;

endmodule
