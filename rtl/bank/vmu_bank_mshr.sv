// MSHR file with its targets, the read address channel and the order of reads.
// Each MSHR holds one missing line, the victim way it reserved and up to four
// targets in arrival order. Reads are issued in any order but return in issue
// order, so a small queue of MSHR numbers tells the fill buffer whose beats
// arrive next.
module vmu_bank_mshr
  import vmu_pkg::*;
  import vmu_bank_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // tag-stage search, prepared from the input register a cycle early
  input  logic [24:0]          next_line,
  output logic                 match,
  output logic                 match_closed,
  output logic                 match_full,
  output logic [3:0]           reserved_ways,
  output logic                 free_any,
  output logic                 busy,

  // tag-stage outcome
  input  logic                 allocate,
  input  logic [1:0]           allocate_way,
  input  logic                 append,
  input  logic [24:0]          target_line,
  input  target_t              target_in,

  // read address channel
  output logic                 ar_valid,
  input  logic                 ar_ready,
  output logic [24:0]          ar_line,
  output logic                 ar_half,
  input  logic                 writeback_busy,
  input  logic [24:0]          writeback_line,

  // refill
  output logic [MSHR_BITS-1:0] refill_index,
  output logic                 refill_half,
  input  logic                 refill_start,
  input  logic                 refill_done,

  // the MSHR that owns the fill buffer
  input  logic [MSHR_BITS-1:0] owner,
  input  logic [1:0]           owner_target,
  output target_t              owner_target_data,
  output logic [1:0]           owner_first_kind,
  output logic                 owner_first_word,
  output logic [2:0]           owner_first_source,
  output logic [3:0]           owner_first_slot,
  output logic [2:0]           owner_count,
  output logic                 owner_first_done,
  output logic                 owner_has_store,
  output logic [24:0]          owner_line,
  output logic [1:0]           owner_way,
  input  logic                 first_done,
  input  logic                 release_owner
);

  logic [MSHR_COUNT-1:0]        valid;
  logic [MSHR_COUNT-1:0]        issued;
  logic [MSHR_COUNT-1:0]        closed;
  logic [MSHR_COUNT-1:0]        answered;
  logic [MSHR_COUNT-1:0]        held;
  logic [MSHR_COUNT-1:0]        has_store;
  logic [MSHR_COUNT-1:0]        half;
  logic [MSHR_COUNT-1:0][24:0]  line;
  logic [MSHR_COUNT-1:0][1:0]   way;
  logic [MSHR_COUNT-1:0][2:0]   count;
  target_t                      targets [MSHR_COUNT][MSHR_TARGETS];
  target_t                      owner_targets [MSHR_TARGETS];

  logic [MSHR_COUNT-1:0]        hits;
  logic [MSHR_COUNT-1:0]        allocating;
  logic [MSHR_COUNT-1:0]        releasing;
  logic [3:0]                   reserved_next;
  logic [3:0]                   reserved_near;
  logic [MSHR_COUNT-1:0]        line_near;
  logic                         last_allocate;
  logic [MSHR_BITS-1:0]         last_index;
  logic [1:0]                   last_way;
  logic                         last_same_line;
  logic                         last_same_set;
  logic [MSHR_BITS-1:0]         match_index;
  logic [MSHR_BITS-1:0]         free_index;
  logic [MSHR_COUNT-1:0]        ready;
  logic                         issue_any;
  logic [MSHR_BITS-1:0]         issue_index;
  logic                         ar_load;
  logic                         target_store;

  // Read order
  logic [MSHR_COUNT-1:0][MSHR_BITS-1:0] order;
  logic [MSHR_BITS-1:0]                 order_head;
  logic [MSHR_BITS-1:0]                 order_tail;

  // Search. The line and set compares for the next tag-stage request are
  // registered. An MSHR allocated at the same edge is left out of them and
  // added in the tag stage from a record of the allocation, which keeps the
  // late allocate decision off these registers.
  always_comb begin
    free_index = '0;
    for (int m = MSHR_COUNT - 1; m >= 0; m--) begin
      if (!valid[m]) begin
        free_index = MSHR_BITS'(m);
      end
    end
    for (int m = 0; m < MSHR_COUNT; m++) begin
      allocating[m] = allocate && free_index == MSHR_BITS'(m);
      releasing[m] = release_owner && owner == MSHR_BITS'(m);
    end
  end

  always_comb begin
    reserved_next = 4'b0000;
    for (int m = 0; m < MSHR_COUNT; m++) begin
      if (valid[m] && !releasing[m] && line[m][5:0] == next_line[5:0]) begin
        reserved_next[way[m]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    reserved_near <= reserved_next;
    for (int m = 0; m < MSHR_COUNT; m++) begin
      line_near[m] <= valid[m] && !releasing[m] && line[m] == next_line;
    end
    last_index <= free_index;
    last_way <= allocate_way;
    last_same_line <= target_line == next_line;
    last_same_set <= target_line[5:0] == next_line[5:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_allocate <= 1'b0;
    end else begin
      last_allocate <= allocate;
    end
  end

  always_comb begin
    reserved_ways = reserved_near;
    if (last_allocate && last_same_set) begin
      reserved_ways[last_way] = 1'b1;
    end
    for (int m = 0; m < MSHR_COUNT; m++) begin
      hits[m] = line_near[m] || (last_allocate && last_same_line && last_index == MSHR_BITS'(m));
    end
  end

  always_comb begin
    match_index = '0;
    for (int m = 0; m < MSHR_COUNT; m++) begin
      if (hits[m]) begin
        match_index = MSHR_BITS'(m);
      end
    end
  end

  assign match = |hits;
  assign match_closed = |(hits & closed);

  always_comb begin
    match_full = 1'b0;
    for (int m = 0; m < MSHR_COUNT; m++) begin
      if (hits[m] && count[m] == 3'd4) begin
        match_full = 1'b1;
      end
    end
  end

  assign free_any = !(&valid);
  assign busy = |valid;

  assign target_store = target_in.kind == KIND_STORE || target_in.kind == KIND_VSTORE;

  // Pick a read to issue. A line still waiting for the B of its own writeback
  // must not be read yet, because AXI does not order R after W. The check is
  // registered. That is safe because a line held by an MSHR is not resident,
  // so it never becomes a victim and enters the buffer later.
  always_comb begin
    issue_any = 1'b0;
    issue_index = '0;
    for (int m = MSHR_COUNT - 1; m >= 0; m--) begin
      ready[m] = valid[m] && !issued[m] && !held[m];
      if (ready[m]) begin
        issue_any = 1'b1;
        issue_index = MSHR_BITS'(m);
      end
    end
  end

  // A read is loaded only into an empty register, which keeps ar_ready off
  // the issue logic at the cost of one idle cycle between reads.
  assign ar_load = issue_any && !ar_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (ar_valid) begin
      ar_valid <= !ar_ready;
    end else begin
      ar_valid <= issue_any;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MSHR_COUNT; m++) begin
      if (ar_load && issue_index == MSHR_BITS'(m)) begin
        ar_line <= line[m];
        ar_half <= half[m];
      end
    end
  end

  // Read order queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
    end else begin
      if (ar_load) begin
        order_tail <= order_tail == MSHR_BITS'(MSHR_COUNT - 1) ? '0 : order_tail + 1'b1;
      end
      if (refill_start) begin
        order_head <= order_head == MSHR_BITS'(MSHR_COUNT - 1) ? '0 : order_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      order[order_tail] <= issue_index;
    end
  end

  // Reads of the MSHR arrays go through explicit muxes, because the index
  // width can reach past the last MSHR
  always_comb begin
    refill_index = order[0];
    for (int m = 1; m < MSHR_COUNT; m++) begin
      if (order_head == MSHR_BITS'(m)) begin
        refill_index = order[m];
      end
    end
    refill_half = half[0];
    for (int m = 1; m < MSHR_COUNT; m++) begin
      if (refill_index == MSHR_BITS'(m)) begin
        refill_half = half[m];
      end
    end
  end

  // Entry state
  for (genvar m = 0; m < MSHR_COUNT; m++) begin : g_mshr
    logic allocate_here;
    logic append_here;

    assign allocate_here = allocating[m];
    assign append_here = append && match_index == MSHR_BITS'(m);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[m] <= 1'b0;
      end else if (allocate_here) begin
        valid[m] <= 1'b1;
      end else if (releasing[m]) begin
        valid[m] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_here) begin
        issued[m] <= 1'b0;
        closed[m] <= 1'b0;
        answered[m] <= 1'b0;
        has_store[m] <= target_store;
        half[m] <= target_in.kind == KIND_LOAD && target_in.word[1];
        line[m] <= target_line;
        way[m] <= allocate_way;
        count[m] <= 3'd1;
        held[m] <= writeback_busy && writeback_line == target_line;
      end else begin
        held[m] <= writeback_busy && writeback_line == line[m];
        if (ar_load && issue_index == MSHR_BITS'(m)) begin
          issued[m] <= 1'b1;
        end
        if (refill_done && owner == MSHR_BITS'(m)) begin
          closed[m] <= 1'b1;
        end
        if (first_done && owner == MSHR_BITS'(m)) begin
          answered[m] <= 1'b1;
        end
        if (append_here) begin
          count[m] <= count[m] + 3'd1;
          has_store[m] <= has_store[m] | target_store;
        end
      end
    end

    // Targets, each behind its own clock gate
    for (genvar t = 0; t < MSHR_TARGETS; t++) begin : g_target
      logic    write_enable;
      logic    target_clk;
      target_t stored;

      assign write_enable = (allocate_here && t == 0) || (append_here && count[m] == 3'(t));

      vmu_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_enable),
        .scan_en   (scan_en),
        .gated_clk (target_clk)
      );

      always_ff @(posedge target_clk) begin
        stored <= target_in;
      end

      assign targets[m][t] = stored;
    end
  end

  // Owner view
  always_comb begin
    owner_targets = targets[0];
    owner_count = count[0];
    owner_first_done = answered[0];
    owner_has_store = has_store[0];
    owner_line = line[0];
    owner_way = way[0];
    for (int m = 1; m < MSHR_COUNT; m++) begin
      if (owner == MSHR_BITS'(m)) begin
        owner_targets = targets[m];
        owner_count = count[m];
        owner_first_done = answered[m];
        owner_has_store = has_store[m];
        owner_line = line[m];
        owner_way = way[m];
      end
    end
  end

  assign owner_target_data = owner_targets[owner_target];
  assign owner_first_kind = owner_targets[0].kind;
  assign owner_first_word = owner_targets[0].word[0];
  assign owner_first_source = owner_targets[0].source;
  assign owner_first_slot = owner_targets[0].slot;

endmodule
