// Two-entry pipeline station with registered outputs and a registered ready
module vmu_top_station #(
  parameter int             WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_MASK = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_fire;
  logic             load_out;
  logic             load_skid;
  logic             out_valid_next;
  logic             skid_valid_next;
  logic             out_clk;
  logic             skid_clk;
  logic             out_enable;
  logic [WIDTH-1:0] out_clear;

  assign in_fire = in_valid & in_ready;
  assign out_fire = out_valid & out_ready;

  // Entry control
  assign load_out = skid_valid ? out_fire : in_fire & (~out_valid | out_fire);
  assign load_skid = in_fire & out_valid & ~out_fire;
  assign out_valid_next = skid_valid | in_fire | (out_valid & ~out_fire);
  assign skid_valid_next = skid_valid ? ~out_fire : load_skid;

  // The input side closes while open is low, so a port in reset or
  // initialization takes no transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= open & ~skid_valid_next;
    end
  end

  // Entry data
  // Payload bits in RESET_MASK are cleared in reset, so that control fields
  // such as an AXI ID or last flag are known before the first transfer.
  assign out_enable = load_out | (~rst_n & (|RESET_MASK));
  assign out_clear = RESET_MASK & {WIDTH{~rst_n}};

  vmu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_enable),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  vmu_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (load_skid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= (skid_valid ? skid_data : in_data) & ~out_clear;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
