// Write side of the memory port. The banks' writebacks are arbitrated
// round-robin into the AW station, and the banks then take turns on W in the
// order of their accepted AWs, so write data follows the write addresses.
// B responses come in through an input register and go to the station at
// their bank's edge.
module vmu_top_memory_write
  import vmu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             open,

  input  logic [BANKS-1:0]                 aw_valid,
  output logic [BANKS-1:0]                 aw_ready,
  input  logic [BANKS-1:0][LINE_BITS-1:0]  aw_line,
  input  logic [BANKS-1:0]                 w_valid,
  output logic [BANKS-1:0]                 w_ready,
  input  logic [BANKS-1:0][127:0]          w_data,
  input  logic [BANKS-1:0]                 w_last,
  output logic [BANKS-1:0]                 b_valid,
  input  logic [BANKS-1:0]                 b_ready,
  output logic [BANKS-1:0][1:0]            b_resp,

  output logic [AXI_ID_BITS-1:0]           axi_awid,
  output logic [31:0]                      axi_awaddr,
  output logic [7:0]                       axi_awlen,
  output logic [2:0]                       axi_awsize,
  output logic [1:0]                       axi_awburst,
  output logic                             axi_awlock,
  output logic [3:0]                       axi_awcache,
  output logic [2:0]                       axi_awprot,
  output logic [3:0]                       axi_awqos,
  output logic                             axi_awvalid,
  input  logic                             axi_awready,
  output logic [127:0]                     axi_wdata,
  output logic [15:0]                      axi_wstrb,
  output logic                             axi_wlast,
  output logic                             axi_wvalid,
  input  logic                             axi_wready,
  input  logic [AXI_ID_BITS-1:0]           axi_bid,
  input  logic [1:0]                       axi_bresp,
  input  logic                             axi_bvalid,
  output logic                             axi_bready,

  output logic                             error_valid,
  output logic [1:0]                       error_resp,
  output logic [LINE_BITS+1:0]             error_line
);

  localparam int AW_BITS = LINE_BITS + 2;

  // Write addresses
  logic [BANKS-1:0]   aw_grant;
  logic               aw_station_ready;
  logic [AW_BITS-1:0] aw_selected;
  logic [AW_BITS-1:0] aw_station_out;

  vmu_top_arbiter #(
    .COUNT (BANKS)
  ) u_aw_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (aw_station_ready),
    .request (aw_valid),
    .grant   (aw_grant)
  );

  assign aw_ready = aw_grant;

  always_comb begin
    aw_selected = '0;
    for (int b = 0; b < BANKS; b++) begin
      aw_selected = aw_selected | ({aw_line[b], 2'(b)} & {AW_BITS{aw_grant[b]}});
    end
  end

  vmu_top_station #(
    .WIDTH      (AW_BITS),
    .RESET_MASK (AW_BITS'(2'b11))
  ) u_aw_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (open),
    .in_valid  (|aw_grant),
    .in_ready  (aw_station_ready),
    .in_data   (aw_selected),
    .out_valid (axi_awvalid),
    .out_ready (axi_awready),
    .out_data  (aw_station_out)
  );

  assign axi_awid = aw_station_out[1:0];
  assign axi_awaddr = {aw_station_out, 5'b00000};
  assign axi_awlen = 8'd1;
  assign axi_awsize = 3'd4;
  assign axi_awburst = AXI_BURST_INCR;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;
  assign axi_awqos = 4'b0000;

  // Banks in AW order. The bank that may send W beats is held one-hot in a
  // register, so the W select comes straight from a flop, and the banks
  // behind it wait in a short shift queue. Each bank has at most one
  // writeback until its B, so three waiting places always suffice.
  logic [BANKS-1:0]        writer;
  logic [2:0][BANKS-1:0]   waiting;
  logic [1:0]              waiting_count;
  logic                    writer_done;
  logic                    advance;
  logic                    w_station_valid;
  logic                    w_station_ready;
  logic [128:0]            w_selected;

  assign advance = writer_done | (writer == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer <= '0;
      waiting_count <= '0;
    end else if (advance) begin
      if (waiting_count == '0) begin
        writer <= aw_grant;
      end else begin
        writer <= waiting[0];
        waiting_count <= waiting_count - 1'b1 + 2'(|aw_grant);
      end
    end else if (|aw_grant) begin
      waiting_count <= waiting_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && waiting_count != '0) begin
      waiting[0] <= waiting[1];
      waiting[1] <= waiting[2];
      if (|aw_grant) begin
        waiting[waiting_count - 1'b1] <= aw_grant;
      end
    end else if (|aw_grant && !(advance && waiting_count == '0)) begin
      waiting[waiting_count] <= aw_grant;
    end
  end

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

  waiting_room: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (|aw_grant && !advance) |-> waiting_count < 2'd3);

  // Write data from the current writer
  always_comb begin
    w_station_valid = 1'b0;
    w_selected = '0;
    for (int b = 0; b < BANKS; b++) begin
      w_station_valid = w_station_valid | (writer[b] & w_valid[b]);
      w_selected = w_selected | ({w_last[b], w_data[b]} & {129{writer[b]}});
    end
  end

  assign writer_done = w_station_valid & w_station_ready & w_selected[128];
  assign w_ready = writer & {BANKS{w_station_ready}};

  vmu_top_station #(
    .WIDTH      (129),
    .RESET_MASK ({1'b1, 128'b0})
  ) u_w_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (open),
    .in_valid  (w_station_valid),
    .in_ready  (w_station_ready),
    .in_data   (w_selected),
    .out_valid (axi_wvalid),
    .out_ready (axi_wready),
    .out_data  ({axi_wlast, axi_wdata})
  );

  assign axi_wstrb = '1;

  // Line of each bank's writeback, kept for the error report
  logic [BANKS-1:0][LINE_BITS-1:0] written_line;

  for (genvar b = 0; b < BANKS; b++) begin : g_written
    always_ff @(posedge clk) begin
      if (aw_grant[b]) begin
        written_line[b] <= aw_line[b];
      end
    end
  end

  // B input register and the stations at the bank edges
  logic                   response_valid;
  logic                   response_ready;
  logic                   response_fire;
  logic [AXI_ID_BITS-1:0] response_id;
  logic [1:0]             response;
  logic [BANKS-1:0]       bank_station_ready;

  vmu_top_station #(
    .WIDTH (AXI_ID_BITS + 2)
  ) u_b_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (open),
    .in_valid  (axi_bvalid),
    .in_ready  (axi_bready),
    .in_data   ({axi_bid, axi_bresp}),
    .out_valid (response_valid),
    .out_ready (response_ready),
    .out_data  ({response_id, response})
  );

  assign response_ready = bank_station_ready[response_id];
  assign response_fire = response_valid & response_ready;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vmu_top_station #(
      .WIDTH (2)
    ) u_response_station (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .open      (1'b1),
      .in_valid  (response_valid & (response_id == 2'(b))),
      .in_ready  (bank_station_ready[b]),
      .in_data   (response),
      .out_valid (b_valid[b]),
      .out_ready (b_ready[b]),
      .out_data  (b_resp[b])
    );
  end

  // Error report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= response_fire & (response != AXI_RESP_OKAY);
    end
  end

  always_ff @(posedge clk) begin
    if (response_fire) begin
      error_resp <= response;
      error_line <= {written_line[response_id], response_id};
    end
  end

endmodule
