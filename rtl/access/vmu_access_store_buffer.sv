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
  logic [1:0]       read_pointer;
  logic             write_pair;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [2:0]       count_unpopped;
  logic [2:0]       count_taken;
  logic [1:0]       pointer_taken;
  logic [6:0]       owed;
  logic [6:0]       owed_next;
  logic [6:0]       elements;
  logic [6:0]       beats;
  logic             push;
  logic [1:0]       pair_clock;

  // beats owed for a new store command
  assign elements = 7'((store_length + 8'd3 - 8'(LANE)) >> 2);
  assign beats = (elements + 7'd1) >> 1;

  // The ready leaves this cycle's pops out, to keep the splitter off its path. It
  // still takes a beat every other cycle, which matches one word a cycle out.
  // The take comes with the crossbar grant, so it only picks one of two counts.
  assign push = vsd_valid & vsd_ready;
  assign count_unpopped = count + (push ? 3'd2 : 3'd0);
  assign count_taken = count_unpopped - 3'(need) - 3'(extra);
  assign pointer_taken = read_pointer + 2'(need) + 2'(extra);
  assign count_next = take ? count_taken : count_unpopped;
  assign owed_next = owed + (store_accept ? beats : 7'd0) - 7'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_pointer <= '0;
      write_pair <= 1'b0;
      owed <= '0;
      vsd_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (take) begin
        read_pointer <= pointer_taken;
      end
      owed <= owed_next;
      vsd_ready <= init_done & (owed_next != 7'd0) & (count_unpopped < 3'd3);
      if (push) begin
        write_pair <= ~write_pair;
      end
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    vmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pair == 1'(pair))),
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

  assign front_word = word[read_pointer];
  assign available = (count != 3'd0);
  assign gathered = (owed == 7'd0);

endmodule
