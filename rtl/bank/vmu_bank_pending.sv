// Pending-write table: tag and data writes that are decided but not yet in the macros.
// Data entries hold one macro row half each. A partial store's entry takes the
// rest of the row from the macro read in the data stage, a younger store to the
// same row folds its bytes in, and reads of the row are served from the entry
// until the internal write operation has put it into the macro.
module vmu_bank_pending
  import vmu_bank_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // tag-stage checks, with the set compares done a cycle early
  input  logic [5:0]                      next_set,
  input  logic [5:0]                      lookup_set,
  input  logic [3:0]                      lookup_way,
  input  logic                            lookup_half,
  output logic [3:0]                      tag_pending_ways,
  output logic                            tag_free,
  output logic                            fold_hit,
  output logic [1:0]                      forward_hit,
  output logic [1:0][1:0]                 forward_index,
  output logic                            data_free,
  output logic [1:0]                      data_free_index,

  // tag-stage outcome
  input  logic                            data_allocate,
  input  logic                            data_fold,
  input  logic [1:0]                      data_way,
  input  logic [127:0]                    store_data,
  input  logic [15:0]                     store_be,
  input  logic                            tag_allocate,
  input  logic [1:0]                      tag_way,
  input  logic                            tag_victim,
  input  logic                            tag_victim_dirty,
  input  logic [18:0]                     tag_value,

  // data-stage merge of a partial store
  input  logic                            merge,
  input  logic [1:0]                      merge_index,
  input  logic [127:0]                    merge_data,

  // internal operations
  output logic                            data_issue_valid,
  output logic [1:0]                      data_issue_index,
  output logic [5:0]                      data_issue_set,
  output logic [1:0]                      data_issue_way,
  output logic                            data_issue_half,
  input  logic                            data_issue_take,
  output logic                            tag_issue_valid,
  output logic [1:0]                      tag_issue_index,
  output logic [5:0]                      tag_issue_set,
  output logic [1:0]                      tag_issue_way,
  output logic                            tag_issue_victim,
  output logic                            tag_issue_victim_dirty,
  output logic [18:0]                     tag_issue_value,
  input  logic                            tag_issue_take,
  input  logic                            data_retire,
  input  logic [1:0]                      data_retire_index,
  input  logic                            tag_retire,
  input  logic [1:0]                      tag_retire_index,

  // entry contents for macro writes and forwarding
  output logic [DATA_ENTRIES-1:0][127:0]  entry_data,
  output logic [DATA_ENTRIES-1:0][15:0]   entry_be,

  // install guard and idle state
  input  logic [5:0]                      guard_set,
  input  logic [1:0]                      guard_way,
  output logic                            guard_block,
  output logic                            empty
);

  logic [DATA_ENTRIES-1:0]      data_valid;
  logic [DATA_ENTRIES-1:0]      data_issued;
  logic [DATA_ENTRIES-1:0][5:0] data_set;
  logic [DATA_ENTRIES-1:0][1:0] data_row_way;
  logic [DATA_ENTRIES-1:0]      data_half;

  logic [TAG_ENTRIES-1:0]       tag_valid;
  logic [TAG_ENTRIES-1:0]       tag_issued;
  logic [TAG_ENTRIES-1:0][5:0]  tag_set;
  logic [TAG_ENTRIES-1:0][1:0]  tag_row_way;
  logic [TAG_ENTRIES-1:0]       tag_is_victim;
  logic [TAG_ENTRIES-1:0]       tag_dirty;
  logic [TAG_ENTRIES-1:0][18:0] tag_bits;
  logic [1:0]                   tag_free_index;
  logic [1:0]                   fold_index;

  logic [DATA_ENTRIES-1:0]      row_match;
  logic [TAG_ENTRIES-1:0]       tag_near;
  logic [DATA_ENTRIES-1:0]      data_near;
  logic [DATA_ENTRIES-1:0]      guard_match;

  // Tag entries
  always_comb begin
    tag_pending_ways = 4'b0000;
    tag_free_index = '0;
    tag_issue_index = '0;
    guard_match = '0;
    for (int e = TAG_ENTRIES - 1; e >= 0; e--) begin
      if (!tag_valid[e]) begin
        tag_free_index = 2'(e);
      end
      if (tag_valid[e] && !tag_issued[e]) begin
        tag_issue_index = 2'(e);
      end
    end
    for (int e = 0; e < TAG_ENTRIES; e++) begin
      if (tag_near[e]) begin
        tag_pending_ways[tag_row_way[e]] = 1'b1;
      end
    end
    for (int e = 0; e < DATA_ENTRIES; e++) begin
      guard_match[e] = data_valid[e] && data_set[e] == guard_set && data_row_way[e] == guard_way;
    end
  end

  assign tag_free = !(&tag_valid);
  assign tag_issue_valid = |(tag_valid & ~tag_issued);
  assign tag_issue_set = tag_set[tag_issue_index];
  assign tag_issue_way = tag_row_way[tag_issue_index];
  assign tag_issue_victim = tag_is_victim[tag_issue_index];
  assign tag_issue_victim_dirty = tag_dirty[tag_issue_index];
  assign tag_issue_value = tag_bits[tag_issue_index];

  always_comb begin
    guard_block = |guard_match;
    for (int e = 0; e < TAG_ENTRIES; e++) begin
      if (tag_valid[e] && tag_set[e] == guard_set && tag_row_way[e] == guard_way) begin
        guard_block = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      for (int e = 0; e < TAG_ENTRIES; e++) begin
        if (tag_retire && tag_retire_index == 2'(e)) begin
          tag_valid[e] <= 1'b0;
        end
        if (tag_allocate && tag_free_index == 2'(e)) begin
          tag_valid[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < TAG_ENTRIES; e++) begin
      if (tag_allocate && tag_free_index == 2'(e)) begin
        tag_issued[e] <= 1'b0;
        tag_set[e] <= lookup_set;
        tag_row_way[e] <= tag_way;
        tag_is_victim[e] <= tag_victim;
        tag_dirty[e] <= tag_victim_dirty;
        tag_bits[e] <= tag_value;
      end else if (tag_issue_take && tag_issue_index == 2'(e)) begin
        tag_issued[e] <= 1'b1;
      end
    end
  end

  // Entries at the set of the next tag-stage operation, counting the entries
  // that are written or retired at the same edge
  always_ff @(posedge clk) begin
    for (int e = 0; e < TAG_ENTRIES; e++) begin
      if (tag_allocate && tag_free_index == 2'(e)) begin
        tag_near[e] <= lookup_set == next_set;
      end else begin
        tag_near[e] <= tag_valid[e] && !(tag_retire && tag_retire_index == 2'(e)) && tag_set[e] == next_set;
      end
    end
    for (int e = 0; e < DATA_ENTRIES; e++) begin
      if (data_allocate && data_free_index == 2'(e)) begin
        data_near[e] <= lookup_set == next_set;
      end else begin
        data_near[e] <= data_valid[e] && !(data_retire && data_retire_index == 2'(e)) && data_set[e] == next_set;
      end
    end
  end

  // Data entries: search by row and half
  always_comb begin
    data_free_index = '0;
    data_issue_index = '0;
    fold_index = '0;
    forward_index = '0;
    forward_hit = 2'b00;
    for (int e = DATA_ENTRIES - 1; e >= 0; e--) begin
      if (!data_valid[e]) begin
        data_free_index = 2'(e);
      end
      if (data_valid[e] && !data_issued[e]) begin
        data_issue_index = 2'(e);
      end
    end
    for (int e = 0; e < DATA_ENTRIES; e++) begin
      row_match[e] = data_near[e] && lookup_way[data_row_way[e]];
      if (row_match[e] && data_half[e] == lookup_half) begin
        fold_index = 2'(e);
      end
      if (row_match[e]) begin
        forward_hit[data_half[e]] = 1'b1;
        forward_index[data_half[e]] = 2'(e);
      end
    end
  end

  assign fold_hit = forward_hit[lookup_half];
  assign data_free = !(&data_valid);
  assign data_issue_valid = |(data_valid & ~data_issued);
  assign data_issue_set = data_set[data_issue_index];
  assign data_issue_way = data_row_way[data_issue_index];
  assign data_issue_half = data_half[data_issue_index];
  assign empty = !(|data_valid) && !(|tag_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= '0;
    end else begin
      for (int e = 0; e < DATA_ENTRIES; e++) begin
        if (data_retire && data_retire_index == 2'(e)) begin
          data_valid[e] <= 1'b0;
        end
        if (data_allocate && data_free_index == 2'(e)) begin
          data_valid[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DATA_ENTRIES; e++) begin
      if (data_allocate && data_free_index == 2'(e)) begin
        data_issued[e] <= 1'b0;
        data_set[e] <= lookup_set;
        data_row_way[e] <= data_way;
        data_half[e] <= lookup_half;
      end else if (data_issue_take && data_issue_index == 2'(e)) begin
        data_issued[e] <= 1'b1;
      end
    end
  end

  // Entry contents. A fold and the merge of the same entry can land at one
  // edge; the fold is younger, so its bytes win.
  for (genvar e = 0; e < DATA_ENTRIES; e++) begin : g_entry
    logic         allocate_here;
    logic         fold_here;
    logic         merge_here;
    logic         write_enable;
    logic         entry_clk;
    logic [127:0] merged;
    logic [127:0] next_data;
    logic [15:0]  next_be;
    logic [127:0] stored_data;
    logic [15:0]  stored_be;

    assign allocate_here = data_allocate && data_free_index == 2'(e);
    assign fold_here = data_fold && fold_index == 2'(e);
    assign merge_here = merge && merge_index == 2'(e);
    assign write_enable = allocate_here || fold_here || merge_here;

    always_comb begin
      merged = merge_here ? merge_bytes(merge_data, entry_data[e], entry_be[e]) : entry_data[e];
      if (allocate_here) begin
        next_data = store_data;
        next_be = store_be;
      end else begin
        next_data = fold_here ? merge_bytes(merged, store_data, store_be) : merged;
        next_be = entry_be[e] | (fold_here ? store_be : 16'h0000) | (merge_here ? 16'hFFFF : 16'h0000);
      end
    end

    vmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= next_data;
      stored_be <= next_be;
    end

    assign entry_data[e] = stored_data;
    assign entry_be[e] = stored_be;
  end

endmodule
