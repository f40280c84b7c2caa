// Tree pseudo-LRU per set, choosing victims among the ways no MSHR has reserved
module vmu_bank_plru (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] read_set,
  input  logic [3:0] reserved,
  input  logic [3:0] valid,
  output logic [1:0] victim,
  output logic       victim_found,
  input  logic       update,
  input  logic [5:0] update_set,
  input  logic [1:0] update_way
);

  // Bit 0 points to the older pair, bit 1 into ways 0 and 1, bit 2 into ways 2 and 3
  logic [63:0][2:0] tree;
  logic [2:0]       updated;
  logic             pending;
  logic [5:0]       pending_set;
  logic [2:0]       pending_bits;
  logic [2:0]       bits;
  logic [3:0]       candidate;
  logic [3:0]       empty;
  logic             left_open;
  logic             right_open;
  logic             right;
  logic [1:0]       tree_way;

  // Point away from the way just used. The bits of the tag-stage set are
  // already current, so the update starts from them.
  always_comb begin
    updated = bits;
    updated[0] = !update_way[1];
    if (update_way[1]) begin
      updated[2] = !update_way[0];
    end else begin
      updated[1] = !update_way[0];
    end
  end

  // The write into the array waits a cycle, which keeps the late way select
  // off the 64 sets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      tree <= '0;
    end else begin
      pending <= update;
      if (pending) begin
        tree[pending_set] <= pending_bits;
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_set <= update_set;
    pending_bits <= updated;
  end

  // The bits of the next tag-stage set are read a cycle early, taking in the
  // update of this cycle and the one still on its way to the array.
  always_ff @(posedge clk) begin
    if (update && update_set == read_set) begin
      bits <= updated;
    end else if (pending && pending_set == read_set) begin
      bits <= pending_bits;
    end else begin
      bits <= tree[read_set];
    end
  end

  assign candidate = ~reserved;
  assign empty = candidate & ~valid;
  assign victim_found = |candidate;

  // Follow the tree, turning away from a fully reserved side or way
  assign left_open = candidate[0] | candidate[1];
  assign right_open = candidate[2] | candidate[3];
  assign right = bits[0] ? right_open : !left_open;

  always_comb begin
    if (right) begin
      tree_way = {1'b1, bits[2]};
      if (!candidate[{1'b1, bits[2]}]) begin
        tree_way = {1'b1, !bits[2]};
      end
    end else begin
      tree_way = {1'b0, bits[1]};
      if (!candidate[{1'b0, bits[1]}]) begin
        tree_way = {1'b0, !bits[1]};
      end
    end
  end

  // An invalid way goes first
  always_comb begin
    victim = tree_way;
    if (empty[3]) begin
      victim = 2'd3;
    end
    if (empty[2]) begin
      victim = 2'd2;
    end
    if (empty[1]) begin
      victim = 2'd1;
    end
    if (empty[0]) begin
      victim = 2'd0;
    end
  end

endmodule
