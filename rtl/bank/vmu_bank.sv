// Bank partition: one of the four line-interleaved banks of the data cache.
// Requests, replays and internal operations share one in-order pipeline. The
// input register indexes the tag macros, the tag stage compares the ways and
// drives the data macro address in the same cycle, and the response register
// takes the data a cycle later. Misses wait in MSHRs, refills are applied and
// installed from the fill buffer, and partial stores go through the
// pending-write table.
module vmu_bank
  import vmu_pkg::*;
  import vmu_bank_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // requests from the crossbar station
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_kind,
  input  logic         req_flush,
  input  logic [24:0]  req_line,
  input  logic [1:0]   req_word,
  input  logic [127:0] req_data,
  input  logic [15:0]  req_be,
  input  logic [2:0]   req_source,
  input  logic [3:0]   req_slot,

  // responses to the crossbar
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [2:0]   rsp_source,
  output logic [3:0]   rsp_slot,
  output logic         rsp_half,
  output logic [127:0] rsp_data,

  // memory read
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [24:0]  ar_line,
  output logic         ar_half,
  input  logic         r_valid,
  output logic         r_ready,
  input  logic [127:0] r_data,
  input  logic [1:0]   r_resp,
  input  logic         r_last,

  // memory write
  output logic         aw_valid,
  input  logic         aw_ready,
  output logic [24:0]  aw_line,
  output logic         w_valid,
  input  logic         w_ready,
  output logic [127:0] w_data,
  output logic         w_last,
  input  logic         b_valid,
  output logic         b_ready,
  input  logic [1:0]   b_resp,

  // status and events
  output logic         ctl_init_done,
  output logic         evt_flush_done,
  output logic         evt_hit,
  output logic         evt_miss,
  output logic         evt_writeback,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int RESPONSE_CAPACITY = RESPONSE_DEPTH + 1;

  logic                  reset_n;

  // Pipeline registers
  logic                  s4_valid;
  op_t                   s4_op;
  request_t              s4_request;
  logic                  s4_clk;
  logic [5:0]            s4_plru_set;
  logic                  s5_valid;
  stage_t                s5_op;
  request_t              s5_request;
  logic                  s5_clk;

  // Arbiter
  logic                  take_request;
  logic                  pick_data;
  logic                  pick_tag;
  logic                  pick_fill;
  logic                  pick_walk;
  logic                  pick_replay;
  logic                  choose_data;
  logic                  choose_tag;
  logic                  choose_fill;
  logic                  choose_walk;
  logic                  choose_replay;
  logic                  internal_valid;
  op_t                   internal_op;
  request_t              internal_request;
  op_t                   request_op;
  logic                  next_valid;
  op_t                   next_op;
  request_t              next_request;
  logic [4:0]            committed_beats;
  logic [1:0]            request_beats;
  logic [1:0]            internal_beats;
  logic [3:0]            room_ready;
  logic [3:0]            room_critical;
  logic [1:0]            fill_beats;
  logic [1:0]            replay_beats;
  logic                  internal_pending;
  logic                  marker_ahead;
  logic                  ready_next;

  // Tag stage
  logic [3:0][20:0]      tag_word;
  logic [3:0]            way_valid;
  logic [3:0]            way_dirty;
  logic [3:0]            hit_way;
  logic [1:0]            hit_index;
  logic                  hit;
  logic                  is_request;
  logic                  squash;
  logic                  marker;
  logic                  store_kind;
  logic                  reserved_hit;
  logic                  dirty_known;
  logic                  need_entry;
  logic                  need_dirty;
  logic                  hit_ok;
  logic                  append_ok;
  logic                  allocate_ok;
  logic                  flush_ok;
  logic                  proceed;
  logic                  pass;
  logic                  replay_now;
  logic                  hit_pass;
  logic                  miss_pass;
  logic                  store_hit;
  logic                  load_hit;
  logic                  do_append;
  logic                  do_allocate;
  logic [1:0]            victim;
  logic                  victim_found;
  logic                  victim_valid;
  logic                  victim_dirty;
  logic [1:0]            row_way;
  logic [3:0]            lookup_way;
  logic                  apply_store;
  logic                  apply_load;
  logic                  install_now;
  logic                  evict_now;
  target_t               target_in;

  // Data macros
  logic [1:0]            data_enable;
  logic [1:0]            data_write;
  logic [1:0][127:0]     data_write_data;
  logic [1:0][127:0]     macro_data;

  // Data stage
  logic [1:0]            s6_beats;
  logic                  s6_from_fill;
  logic [1:0]            s6_word;
  logic [2:0]            s6_source;
  logic [3:0]            s6_slot;
  logic [1:0]            s6_forward;
  logic [1:0][1:0]       s6_forward_index;
  logic                  s6_merge;
  logic [1:0]            s6_merge_index;
  logic                  s6_merge_half;
  logic                  s6_capture;
  logic [1:0][127:0]     read_data;
  logic [1:0][127:0]     line_data;
  logic [127:0]          selected_half;
  logic [1:0]            beat_valid;
  response_t             beat [2];

  // MSHRs
  logic                  mshr_match;
  logic                  mshr_match_closed;
  logic                  mshr_match_full;
  logic [3:0]            reserved_ways;
  logic                  mshr_free;
  logic                  mshr_busy;
  logic [MSHR_BITS-1:0]  refill_index;
  logic                  refill_half;
  logic                  refill_start;
  logic                  refill_done;
  logic [MSHR_BITS-1:0]  owner;
  target_t               owner_target_data;
  logic [1:0]            owner_first_kind;
  logic                  owner_first_word;
  logic [2:0]            owner_first_source;
  logic [3:0]            owner_first_slot;
  logic [2:0]            owner_count;
  logic                  owner_first_done;
  logic                  owner_has_store;
  logic [24:0]           owner_line;
  logic [1:0]            owner_way;

  // Pending-write table
  logic [3:0]            tag_pending_ways;
  logic                  tag_free;
  logic                  fold_hit;
  logic [1:0]            forward_hit;
  logic [1:0][1:0]       forward_index;
  logic                  data_free;
  logic [1:0]            data_free_index;
  logic                  data_issue_valid;
  logic [1:0]            data_issue_index;
  logic [5:0]            data_issue_set;
  logic [1:0]            data_issue_way;
  logic                  data_issue_half;
  logic                  tag_issue_valid;
  logic [1:0]            tag_issue_index;
  logic [5:0]            tag_issue_set;
  logic [1:0]            tag_issue_way;
  logic                  tag_issue_victim;
  logic                  tag_issue_victim_dirty;
  logic [18:0]           tag_issue_value;
  logic                  data_retire;
  logic                  tag_retire;
  logic [DATA_ENTRIES-1:0][127:0] entry_data;
  logic [DATA_ENTRIES-1:0][15:0]  entry_be;
  logic                  install_block;
  logic                  pending_empty;

  // Fill buffer
  logic                  fill_busy;
  logic [1:0][127:0]     fill_data;
  logic                  critical_offer;
  logic                  critical_half;
  logic                  critical_take;
  response_t             critical;
  logic [127:0]          critical_data;
  logic                  fill_op_valid;
  logic                  fill_op_install;
  logic [1:0]            fill_op_target;

  // Writeback buffer
  logic                  writeback_reserve;
  logic [24:0]           writeback_reserve_line;
  logic                  writeback_free;
  logic                  writeback_busy;
  logic [24:0]           writeback_line;
  logic                  writeback_freed;

  // Responses, replay and flush
  logic                  direct_free;
  logic [3:0]            occupancy;
  response_t             response;
  request_t              replay_head;
  logic                  replay_ready;
  logic                  replay_nonempty;
  logic                  wake_event;
  logic                  walk_op_valid;
  logic [1:0]            walk_op_kind;
  logic [5:0]            walk_op_set;
  logic [1:0]            walk_op_way;
  logic                  walk_op_passed;
  logic [3:0]            probe_dirty;
  logic                  walking;
  logic                  init_done;

  // Local copy of the reset, so that its tree to every register has a whole cycle
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The top records AXI errors, and the scan chains are stitched in layout
  logic unused_inputs;

  assign unused_inputs = ^{r_resp, b_resp, scan_in};
  assign scan_out = 8'h00;
  assign ctl_init_done = init_done;

  // Response credits. Every beat that an operation in flight may still
  // produce has a place in the response queue or register.
  assign committed_beats = 5'(occupancy)
                         + 5'(s4_valid ? s4_op.stage.beats : 2'd0)
                         + 5'(s5_valid ? s5_op.beats : 2'd0)
                         + 5'(s6_beats);
  assign fill_beats = fill_op_install ? 2'd0 : beats_of(owner_target_data.kind, 1'b0);
  assign replay_beats = beats_of(replay_head.kind, replay_head.flush);

  // Arbiter for the input register. A slot promised by req_ready belongs to
  // the request channel even when req_valid stays low, so that the late
  // request inputs never steer the wide input mux. Otherwise internal
  // operations go first, then replays.
  assign take_request = req_ready && req_valid;

  always_comb begin
    choose_data = 1'b0;
    choose_tag = 1'b0;
    choose_fill = 1'b0;
    choose_walk = 1'b0;
    choose_replay = 1'b0;
    if (data_issue_valid) begin
      choose_data = 1'b1;
    end else if (tag_issue_valid) begin
      choose_tag = 1'b1;
    end else if (fill_op_valid && committed_beats + 5'(fill_beats) <= 5'(RESPONSE_CAPACITY)) begin
      choose_fill = 1'b1;
    end else if (walk_op_valid) begin
      choose_walk = 1'b1;
    end else if (replay_ready && !walking && committed_beats + 5'(replay_beats) <= 5'(RESPONSE_CAPACITY)) begin
      choose_replay = 1'b1;
    end
  end

  assign internal_valid = choose_data || choose_tag || choose_fill || choose_walk || choose_replay;
  assign pick_data = choose_data && !req_ready;
  assign pick_tag = choose_tag && !req_ready;
  assign pick_fill = choose_fill && !req_ready;
  assign pick_walk = choose_walk && !req_ready;
  assign pick_replay = choose_replay && !req_ready;
  assign next_valid = req_ready ? req_valid : internal_valid;
  assign request_beats = beats_of(req_kind, req_flush);
  assign internal_beats = internal_valid && !req_ready ? internal_op.stage.beats : 2'd0;

  // Room in the response queue, worked out for each number of beats that can
  // enter the input register, so that the late request inputs only pick a result
  always_comb begin
    for (int beats = 0; beats < 4; beats++) begin
      room_ready[beats] = committed_beats + 5'(beats) + 5'(critical_offer) + 5'd2 <= 5'(RESPONSE_CAPACITY);
      room_critical[beats] = committed_beats + 5'(beats) + 5'd1 <= 5'(RESPONSE_CAPACITY);
    end
  end

  always_comb begin
    internal_request = replay_head;
    internal_op = '0;
    internal_op.stage.code = OP_REQUEST;
    internal_op.stage.from_replay = 1'b1;
    internal_op.stage.beats = replay_beats;
    internal_op.tag_enable = !replay_head.flush;

    if (!choose_replay) begin
      internal_request.flush = 1'b0;
    end

    if (choose_data) begin
      internal_request.line = {19'd0, data_issue_set};
      internal_request.word = {data_issue_half, 1'b0};
      internal_op.stage.code = OP_DATA_WRITE;
      internal_op.stage.from_replay = 1'b0;
      internal_op.stage.beats = 2'd0;
      internal_op.tag_enable = 1'b0;
      internal_op.stage.entry = data_issue_index;
      internal_op.stage.way = data_issue_way;
    end

    if (choose_tag) begin
      internal_request.line = {tag_issue_value, tag_issue_set};
      internal_op.stage.code = OP_TAG_WRITE;
      internal_op.stage.from_replay = 1'b0;
      internal_op.stage.beats = 2'd0;
      internal_op.stage.entry = tag_issue_index;
      internal_op.stage.way = tag_issue_way;
      internal_op.stage.victim_dirty = tag_issue_victim && tag_issue_victim_dirty;
      internal_op.tag_enable = 1'b1;
      internal_op.tag_write = 4'b0001 << tag_issue_way;
      internal_op.tag_word = tag_issue_victim ? 21'd0 : {2'b11, tag_issue_value};
    end

    if (choose_fill) begin
      internal_request.kind = owner_target_data.kind;
      internal_request.flush = 1'b0;
      internal_request.line = owner_line;
      internal_request.word = owner_target_data.word;
      internal_request.data = owner_target_data.data;
      internal_request.be = owner_target_data.be;
      internal_request.source = owner_target_data.source;
      internal_request.slot = owner_target_data.slot;
      internal_op.stage.from_replay = 1'b0;
      internal_op.stage.way = owner_way;
      if (fill_op_install) begin
        internal_op.stage.code = OP_INSTALL;
        internal_op.stage.beats = 2'd0;
        internal_op.tag_enable = 1'b1;
        internal_op.tag_write = 4'b0001 << owner_way;
        internal_op.tag_word = {1'b1, owner_has_store, owner_line[24:6]};
      end else begin
        internal_op.stage.code = OP_APPLY;
        internal_op.stage.beats = fill_beats;
        internal_op.tag_enable = 1'b0;
      end
    end

    if (choose_walk) begin
      internal_request.line = {19'd0, walk_op_set};
      internal_op.stage.from_replay = 1'b0;
      internal_op.stage.beats = 2'd0;
      internal_op.stage.way = walk_op_way;
      internal_op.tag_enable = 1'b1;
      case (walk_op_kind)
        WALK_EVICT: begin
          internal_op.stage.code = OP_EVICT;
        end
        WALK_CLEAR: begin
          internal_op.stage.code = OP_CLEAR;
          internal_op.tag_write = 4'b1111;
        end
        default: begin
          internal_op.stage.code = OP_PROBE;
        end
      endcase
    end
  end

  always_comb begin
    request_op = '0;
    request_op.stage.code = OP_REQUEST;
    request_op.stage.beats = beats_of(req_kind, req_flush);
    request_op.tag_enable = !req_flush;
  end

  assign next_op = req_ready ? request_op : internal_op;
  assign next_request = req_ready
                      ? '{
                          kind:   req_kind,
                          flush:  req_flush,
                          line:   req_line,
                          word:   req_word,
                          data:   req_data,
                          be:     req_be,
                          source: req_source,
                          slot:   req_slot
                        }
                      : internal_request;

  // Input register (edge 4)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_op <= next_op;
  end

  vmu_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (next_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  // The replacement bits are read through a 64-way mux, so they get their own
  // copy of the set, away from the heavy load on the input register.
  always_ff @(posedge s4_clk) begin
    s4_request <= next_request;
    s4_plru_set <= next_request.line[5:0];
  end

  // Tag macros sample the input register
  vmu_bank_tags u_tags (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .enable     (s4_valid && s4_op.tag_enable),
    .set        (s4_request.line[5:0]),
    .write      (s4_valid ? s4_op.tag_write : 4'b0000),
    .write_word (s4_op.tag_word),
    .read_word  (tag_word),
    .init_done  (init_done)
  );

  assign tag_retire = s4_valid && s4_op.stage.code == OP_TAG_WRITE;

  // Tag stage register (edge 5)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_op <= s4_op.stage;
  end

  vmu_clock_gate u_s5_gate (
    .clk       (clk),
    .enable    (s4_valid),
    .scan_en   (scan_en),
    .gated_clk (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_request <= s4_request;
  end

  // Way compare
  always_comb begin
    hit_index = 2'd0;
    for (int way = 0; way < 4; way++) begin
      way_valid[way] = tag_word[way][20];
      way_dirty[way] = tag_word[way][19];
      hit_way[way] = tag_word[way][20] && tag_word[way][18:0] == s5_request.line[24:6];
      if (hit_way[way]) begin
        hit_index = 2'(way);
      end
    end
  end

  assign hit = |hit_way;

  // Tag-stage decision
  assign is_request = s5_valid && s5_op.code == OP_REQUEST;
  assign squash = is_request && !s5_op.from_replay && replay_nonempty;
  assign marker = s5_request.flush;
  assign store_kind = s5_request.kind == KIND_STORE || s5_request.kind == KIND_VSTORE;

  assign reserved_hit = |(hit_way & reserved_ways);
  assign dirty_known = |(hit_way & (way_dirty | tag_pending_ways));
  assign need_entry = store_kind && !fold_hit;
  assign need_dirty = store_kind && !dirty_known;
  assign hit_ok = !reserved_hit && !(need_entry && !data_free) && !(need_dirty && !tag_free);
  assign append_ok = !mshr_match_closed && !mshr_match_full;
  assign victim_valid = way_valid[victim];
  assign victim_dirty = victim_valid && way_dirty[victim];

  // A victim whose tag write is still pending may be a line that a store has
  // just made dirty, so the miss waits for that write.
  assign allocate_ok = mshr_free && victim_found && !tag_pending_ways[victim]
                    && !(victim_dirty && !writeback_free) && !(victim_valid && !tag_free);
  assign flush_ok = !mshr_busy && pending_empty && !fill_busy;

  always_comb begin
    if (marker) begin
      proceed = flush_ok;
    end else if (hit) begin
      proceed = hit_ok;
    end else if (mshr_match) begin
      proceed = append_ok;
    end else begin
      proceed = allocate_ok;
    end
  end

  assign pass = is_request && !squash && proceed;
  assign replay_now = is_request && !pass;
  assign hit_pass = pass && !marker && hit;
  assign miss_pass = pass && !marker && !hit;
  assign store_hit = hit_pass && store_kind;
  assign load_hit = hit_pass && !store_kind;
  assign do_append = miss_pass && mshr_match;
  assign do_allocate = miss_pass && !mshr_match;

  assign apply_store = s5_valid && s5_op.code == OP_APPLY && store_kind;
  assign apply_load = s5_valid && s5_op.code == OP_APPLY && !store_kind;
  assign install_now = s5_valid && s5_op.code == OP_INSTALL;
  assign evict_now = s5_valid && s5_op.code == OP_EVICT;
  assign data_retire = s5_valid && s5_op.code == OP_DATA_WRITE;

  assign target_in = '{
    kind:   s5_request.kind,
    word:   s5_request.word,
    data:   s5_request.data,
    be:     s5_request.be,
    source: s5_request.source,
    slot:   s5_request.slot
  };

  assign row_way = is_request ? hit_index : s5_op.way;
  assign lookup_way = is_request ? hit_way : 4'b0001 << s5_op.way;

  vmu_bank_plru u_plru (
    .clk          (clk),
    .rst_n        (reset_n),
    .read_set     (s4_plru_set),
    .reserved     (reserved_ways),
    .valid        (way_valid),
    .victim       (victim),
    .victim_found (victim_found),
    .update       (is_request && !squash && !marker),
    .update_set   (s5_request.line[5:0]),
    .update_way   (hit ? hit_index : victim)
  );

  // Data macros, addressed in the tag stage
  always_comb begin
    data_enable = 2'b00;
    data_write = 2'b00;
    data_write_data[0] = entry_data[s5_op.entry];
    data_write_data[1] = entry_data[s5_op.entry];
    case (s5_op.code)
      OP_REQUEST: begin
        if (s5_request.kind == KIND_VLOAD) begin
          data_enable = 2'b11;
        end else if (!(store_kind && s5_request.be == 16'hFFFF)) begin
          data_enable = 2'b01 << s5_request.word[1];
        end
        if (marker) begin
          data_enable = 2'b00;
        end
      end
      OP_DATA_WRITE: begin
        data_enable = 2'b01 << s5_request.word[1];
        data_write = data_enable;
      end
      OP_TAG_WRITE: begin
        data_enable = s5_op.victim_dirty ? 2'b11 : 2'b00;
      end
      OP_INSTALL: begin
        data_enable = 2'b11;
        data_write = 2'b11;
        data_write_data = fill_data;
      end
      OP_EVICT: begin
        data_enable = 2'b11;
      end
      default: begin
        data_enable = 2'b00;
      end
    endcase
    if (!s5_valid) begin
      data_enable = 2'b00;
      data_write = 2'b00;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_data
    vmu_sram_data u_data (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (data_enable[half]),
      .write      (data_write[half]),
      .address    ({row_way, s5_request.line[5:0]}),
      .write_data (data_write_data[half]),
      .read_data  (macro_data[half])
    );
  end

  // Data stage register (edge 6)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s6_beats <= 2'd0;
      s6_merge <= 1'b0;
      s6_capture <= 1'b0;
    end else begin
      s6_beats <= (load_hit || apply_load) ? s5_op.beats : 2'd0;
      s6_merge <= store_hit && !fold_hit && s5_request.be != 16'hFFFF;
      s6_capture <= (s5_valid && s5_op.code == OP_TAG_WRITE && s5_op.victim_dirty) || evict_now;
    end
  end

  always_ff @(posedge clk) begin
    s6_from_fill <= s5_op.code == OP_APPLY;
    s6_word <= s5_request.word;
    s6_source <= s5_request.source;
    s6_slot <= s5_request.slot;
    s6_forward <= forward_hit;
    s6_forward_index <= forward_index;
    s6_merge_index <= data_free_index;
    s6_merge_half <= s5_request.word[1];
  end

  // Macro data with pending writes laid over it, or the fill buffer
  for (genvar half = 0; half < 2; half++) begin : g_read
    assign read_data[half] = s6_forward[half]
                           ? merge_bytes(macro_data[half], entry_data[s6_forward_index[half]],
                                         entry_be[s6_forward_index[half]])
                           : macro_data[half];
    assign line_data[half] = s6_from_fill ? fill_data[half] : read_data[half];
  end

  assign selected_half = line_data[s6_word[1]];
  assign beat_valid = {s6_beats == 2'd2, s6_beats != 2'd0};

  always_comb begin
    beat[0] = '{
      source: s6_source,
      slot:   s6_slot,
      half:   1'b0,
      data:   {selected_half[127:64], s6_word[0] ? selected_half[127:64] : selected_half[63:0]}
    };
    if (s6_beats == 2'd2) begin
      beat[0].source = 3'd4;
      beat[0].data = line_data[0];
    end
    beat[1] = '{
      source: 3'd4,
      slot:   s6_slot,
      half:   1'b1,
      data:   line_data[1]
    };
  end

  // Critical beat straight from the fill buffer
  assign critical_data = fill_data[critical_half];
  assign critical = '{
    source: owner_first_source,
    slot:   owner_first_slot,
    half:   1'b0,
    data:   {critical_data[127:64], owner_first_word ? critical_data[127:64] : critical_data[63:0]}
  };
  assign critical_take = critical_offer && direct_free
                      && (take_request ? room_critical[request_beats] : room_critical[internal_beats]);

  vmu_bank_response u_response (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat          (beat),
    .critical_take (critical_take),
    .critical      (critical),
    .direct_free   (direct_free),
    .occupancy     (occupancy),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp           (response)
  );

  assign rsp_source = response.source;
  assign rsp_slot = response.slot;
  assign rsp_half = response.half;
  assign rsp_data = response.data;

  vmu_bank_mshr u_mshr (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .next_line         (s4_request.line),
    .match             (mshr_match),
    .match_closed      (mshr_match_closed),
    .match_full        (mshr_match_full),
    .reserved_ways     (reserved_ways),
    .free_any          (mshr_free),
    .busy              (mshr_busy),
    .allocate          (do_allocate),
    .allocate_way      (victim),
    .append            (do_append),
    .target_line       (s5_request.line),
    .target_in         (target_in),
    .ar_valid          (ar_valid),
    .ar_ready          (ar_ready),
    .ar_line           (ar_line),
    .ar_half           (ar_half),
    .writeback_busy    (writeback_busy),
    .writeback_line    (writeback_line),
    .refill_index      (refill_index),
    .refill_half       (refill_half),
    .refill_start      (refill_start),
    .refill_done       (refill_done),
    .owner             (owner),
    .owner_target      (fill_op_target),
    .owner_target_data (owner_target_data),
    .owner_first_kind  (owner_first_kind),
    .owner_first_word  (owner_first_word),
    .owner_first_source (owner_first_source),
    .owner_first_slot  (owner_first_slot),
    .owner_count       (owner_count),
    .owner_first_done  (owner_first_done),
    .owner_has_store   (owner_has_store),
    .owner_line        (owner_line),
    .owner_way         (owner_way),
    .first_done        (critical_take),
    .release_owner     (install_now)
  );

  vmu_bank_pending u_pending (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .next_set               (s4_request.line[5:0]),
    .lookup_set             (s5_request.line[5:0]),
    .lookup_way             (lookup_way),
    .lookup_half            (s5_request.word[1]),
    .tag_pending_ways       (tag_pending_ways),
    .tag_free               (tag_free),
    .fold_hit               (fold_hit),
    .forward_hit            (forward_hit),
    .forward_index          (forward_index),
    .data_free              (data_free),
    .data_free_index        (data_free_index),
    .data_allocate          (store_hit && !fold_hit),
    .data_fold              (store_hit && fold_hit),
    .data_way               (hit_index),
    .store_data             (s5_request.data),
    .store_be               (s5_request.be),
    .tag_allocate           ((store_hit && need_dirty) || (do_allocate && victim_valid)),
    .tag_way                (store_hit ? hit_index : victim),
    .tag_victim             (!store_hit),
    .tag_victim_dirty       (victim_dirty),
    .tag_value              (s5_request.line[24:6]),
    .merge                  (s6_merge),
    .merge_index            (s6_merge_index),
    .merge_data             (macro_data[s6_merge_half]),
    .data_issue_valid       (data_issue_valid),
    .data_issue_index       (data_issue_index),
    .data_issue_set         (data_issue_set),
    .data_issue_way         (data_issue_way),
    .data_issue_half        (data_issue_half),
    .data_issue_take        (pick_data),
    .tag_issue_valid        (tag_issue_valid),
    .tag_issue_index        (tag_issue_index),
    .tag_issue_set          (tag_issue_set),
    .tag_issue_way          (tag_issue_way),
    .tag_issue_victim       (tag_issue_victim),
    .tag_issue_victim_dirty (tag_issue_victim_dirty),
    .tag_issue_value        (tag_issue_value),
    .tag_issue_take         (pick_tag),
    .data_retire            (data_retire),
    .data_retire_index      (s5_op.entry),
    .tag_retire             (tag_retire),
    .tag_retire_index       (s4_op.stage.entry),
    .entry_data             (entry_data),
    .entry_be               (entry_be),
    .guard_set              (owner_line[5:0]),
    .guard_way              (owner_way),
    .guard_block            (install_block),
    .empty                  (pending_empty)
  );

  vmu_bank_fill u_fill (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .r_valid          (r_valid),
    .r_ready          (r_ready),
    .r_data           (r_data),
    .r_last           (r_last),
    .refill_index     (refill_index),
    .refill_half      (refill_half),
    .refill_start     (refill_start),
    .refill_done      (refill_done),
    .owner            (owner),
    .owner_count      (owner_count),
    .owner_first_done (owner_first_done),
    .owner_first_kind (owner_first_kind),
    .critical_offer   (critical_offer),
    .critical_half    (critical_half),
    .op_valid         (fill_op_valid),
    .op_install       (fill_op_install),
    .op_target        (fill_op_target),
    .op_take          (pick_fill),
    .install_block    (install_block),
    .merge            (apply_store),
    .merge_half       (s5_request.word[1]),
    .merge_data       (s5_request.data),
    .merge_be         (s5_request.be),
    .install_done     (install_now),
    .busy             (fill_busy),
    .fill_data        (fill_data)
  );

  // A dirty victim or a flushed line reserves the writeback buffer in the tag stage
  assign writeback_reserve = (do_allocate && victim_dirty) || evict_now;
  assign writeback_reserve_line = evict_now
                                ? {tag_word[s5_op.way][18:0], s5_request.line[5:0]}
                                : {tag_word[victim][18:0], s5_request.line[5:0]};

  vmu_bank_writeback u_writeback (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .reserve         (writeback_reserve),
    .reserve_line    (writeback_reserve_line),
    .capture         (s6_capture),
    .capture_data    (read_data),
    .free            (writeback_free),
    .busy_line_valid (writeback_busy),
    .busy_line       (writeback_line),
    .freed           (writeback_freed),
    .aw_valid        (aw_valid),
    .aw_ready        (aw_ready),
    .aw_line         (aw_line),
    .w_valid         (w_valid),
    .w_ready         (w_ready),
    .w_data          (w_data),
    .w_last          (w_last),
    .b_valid         (b_valid),
    .b_ready         (b_ready),
    .evt_writeback   (evt_writeback)
  );

  // Replay queue
  assign wake_event = install_now || data_retire || tag_retire || writeback_freed;

  vmu_bank_replay u_replay (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .push         (replay_now && !s5_op.from_replay),
    .push_request (s5_request),
    .head_pass    (pass && s5_op.from_replay),
    .head_fail    (replay_now && s5_op.from_replay),
    .wake_event   (wake_event),
    .issue        (pick_replay),
    .head         (replay_head),
    .head_ready   (replay_ready),
    .nonempty     (replay_nonempty)
  );

  // Flush walk
  assign walk_op_passed = s5_valid && (s5_op.code == OP_PROBE || s5_op.code == OP_EVICT
                                       || s5_op.code == OP_CLEAR);
  assign probe_dirty = way_valid & way_dirty;

  vmu_bank_flush u_flush (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (pass && marker),
    .op_valid       (walk_op_valid),
    .op_kind        (walk_op_kind),
    .op_set         (walk_op_set),
    .op_way         (walk_op_way),
    .op_take        (pick_walk),
    .op_passed      (walk_op_passed),
    .probe_dirty    (probe_dirty),
    .writeback_free (writeback_free),
    .walking        (walking),
    .evt_flush_done (evt_flush_done)
  );

  // Request ready, one cycle ahead. No request follows a flush marker or
  // enters while a replay waits or an internal operation wants the slot.
  assign internal_pending = data_issue_valid || tag_issue_valid || fill_op_valid || walk_op_valid
                         || replay_ready;
  assign marker_ahead = (s4_valid && s4_op.stage.code == OP_REQUEST && s4_request.flush)
                     || (s5_valid && s5_op.code == OP_REQUEST && s5_request.flush)
                     || (take_request && req_flush);
  assign ready_next = init_done && !walking && !marker_ahead && !replay_nonempty && !replay_now
                   && !internal_pending
                   && (take_request ? room_ready[request_beats] : room_ready[internal_beats]);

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

  // Invariants
  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) is_request |-> $onehot0(hit_way));
  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1) committed_beats <= 5'(RESPONSE_CAPACITY));

  // The pending-write table is sized so that a store hit always finds room
  assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
                   is_request && !squash && !marker && hit && !reserved_hit
                   |-> !(need_entry && !data_free) && !(need_dirty && !tag_free));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_ready <= 1'b0;
      evt_hit <= 1'b0;
      evt_miss <= 1'b0;
    end else begin
      req_ready <= ready_next;
      evt_hit <= hit_pass;
      evt_miss <= miss_pass;
    end
  end

endmodule

