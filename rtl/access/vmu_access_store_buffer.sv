// Vector store data of one lane, four words filled two at a time from vsd
module vmu_access_store_buffer
  import vmu_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        vsd_valid,
  output logic        vsd_ready,
  input  logic [63:0] vsd_data,

  input  logic        init_done,
  input  logic        store_accept,
  input  logic [7:0]  store_length,

  // a store half leaves with this lane's word, and with the unused word after it
  input  logic        take,
  input  logic        need,
  input  logic        extra,
  output logic [31:0] front_word,
  output logic        available,
  output logic        gathered
);

  logic [3:0][31:0] word;
  logic [1:0]       pairs_written;
  logic [2:0]       words_read;
  logic             read_clock;
  logic [2:0]       count;
  logic [2:0]       count_unpopped;
  logic [6:0]       owed;
  logic [6:0]       owed_next;
  logic             still_owed;
  logic             some_beats;
  logic [6:0]       beats;
  logic             push;
  logic [1:0]       pair_clock;

  // beats owed for a new store command
  // The lane holds ceil((length - LANE) / 4) elements, two to a beat, which is
  // ceil((length - LANE) / 8) beats.
  assign some_beats = (store_length[7:3] != 5'd0) | (store_length[2:0] > 3'(LANE));
  assign beats = 7'(store_length[7:3]) + 7'(store_length[2:0] > 3'(LANE));

  // word counts
  // Words written and words read are counted apart, modulo 8, and the read count
  // is clocked only when a half takes words. The take comes with the crossbar
  // grant, which thus reaches nothing but that clock gate.
  assign push = vsd_valid & vsd_ready;
  assign count = {pairs_written, 1'b0} - words_read;
  assign owed_next = owed + (store_accept ? beats : 7'd0) - 7'(push);

  // Beats remain owed when a new command brings some, or when more than the one
  // taken now were owed. A beat is taken only while some are owed, so the two
  // cannot cancel.
  assign still_owed = (store_accept & some_beats) | (owed > 7'(push));

  // The ready leaves this cycle's reads out, to keep the splitter off its path. It
  // still takes a beat every other cycle, which matches one word a cycle out.
  assign count_unpopped = count + (push ? 3'd2 : 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_written <= '0;
      owed <= '0;
      vsd_ready <= 1'b0;
    end else begin
      owed <= owed_next;
      vsd_ready <= init_done & still_owed & (count_unpopped < 3'd3);
      if (push) begin
        pairs_written <= pairs_written + 2'd1;
      end
    end
  end

  vmu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (take | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      words_read <= '0;
    end else begin
      words_read <= words_read + 3'(need) + 3'(extra);
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    vmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (pairs_written[0] == 1'(pair))),
      .scan_en   (scan_en),
      .gated_clk (pair_clock[pair])
    );

    logic [63:0] value;

    always_ff @(posedge pair_clock[pair]) begin
      value <= vsd_data;
    end

    assign word[2*pair] = value[31:0];
    assign word[2*pair+1] = value[63:32];
  end

  assign front_word = word[words_read[1:0]];
  assign available = (count != 3'd0);
  assign gathered = (owed == 7'd0);

endmodule
