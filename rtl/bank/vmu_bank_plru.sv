// Tree pseudo-LRU per set, choosing victims among the ways no MSHR has reserved
module vmu_bank_plru (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] set,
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
  logic [2:0]       bits;
  logic [3:0]       candidate;
  logic [3:0]       empty;
  logic             left_open;
  logic             right_open;
  logic             right;
  logic [1:0]       tree_way;

  assign bits = tree[set];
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
    if (empty[3]) victim = 2'd3;
    if (empty[2]) victim = 2'd2;
    if (empty[1]) victim = 2'd1;
    if (empty[0]) victim = 2'd0;
  end

  // Point away from the way just used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree <= '0;
    end else if (update) begin
      tree[update_set][0] <= !update_way[1];
      if (update_way[1]) begin
        tree[update_set][2] <= !update_way[0];
      end else begin
        tree[update_set][1] <= !update_way[0];
      end
    end
  end

endmodule
