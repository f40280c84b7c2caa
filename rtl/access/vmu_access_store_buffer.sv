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

  input  logic        pop,
  input  logic        pop_extra,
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
  logic [2:0]       count_less_one;
  logic [2:0]       count_less_two;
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
  // The splitter's pops come late, so they only pick one of the counts below.
  assign push = vsd_valid & vsd_ready;
  assign count_unpopped = count + (push ? 3'd2 : 3'd0);
  assign count_less_one = count_unpopped - 3'd1;
  assign count_less_two = count_unpopped - 3'd2;

  always_comb begin
    case ({pop, pop_extra})
      2'b11: count_next = count_less_two;
      2'b10, 2'b01: count_next = count_less_one;
      default: count_next = count_unpopped;
    endcase
  end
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
      case ({pop, pop_extra})
        2'b11: read_pointer <= read_pointer + 2'd2;
        2'b10, 2'b01: read_pointer <= read_pointer + 2'd1;
        default: read_pointer <= read_pointer;
      endcase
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
