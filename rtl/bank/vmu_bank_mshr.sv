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

  logic [MSHR_COUNT-1:0]        hits;
  logic [MSHR_COUNT-1:0]        allocating;
  logic [MSHR_COUNT-1:0]        releasing;
  logic [3:0]                   reserved_next;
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
  // registered, taking in an allocation or release at the same edge.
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
      if (allocating[m]) begin
        if (target_line[5:0] == next_line[5:0]) begin
          reserved_next[allocate_way] = 1'b1;
        end
      end else if (valid[m] && !releasing[m] && line[m][5:0] == next_line[5:0]) begin
        reserved_next[way[m]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    reserved_ways <= reserved_next;
    for (int m = 0; m < MSHR_COUNT; m++) begin
      if (allocating[m]) begin
        hits[m] <= target_line == next_line;
      end else begin
        hits[m] <= valid[m] && !releasing[m] && line[m] == next_line;
      end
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
  assign match_closed = closed[match_index];
  assign match_full = count[match_index] == 3'd4;
  assign free_any = !(&valid);
  assign busy = |valid;

  assign target_store = target_in.kind == KIND_STORE || target_in.kind == KIND_VSTORE;

  // Pick a read to issue. A line still waiting for the B of its own writeback
  // must not be read yet, because AXI does not order R after W. The check is
  // registered, which is safe because the buffer never takes a line that an
  // MSHR already holds: such a line is not resident, so it can't be a victim.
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
    if (ar_load) begin
      ar_line <= line[issue_index];
      ar_half <= half[issue_index];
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

  assign refill_index = order[order_head];
  assign refill_half = half[refill_index];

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
  assign owner_target_data = targets[owner][owner_target];
  assign owner_first_kind = targets[owner][0].kind;
  assign owner_first_word = targets[owner][0].word[0];
  assign owner_first_source = targets[owner][0].source;
  assign owner_first_slot = targets[owner][0].slot;
  assign owner_count = count[owner];
  assign owner_first_done = answered[owner];
  assign owner_has_store = has_store[owner];
  assign owner_line = line[owner];
  assign owner_way = way[owner];

endmodule
