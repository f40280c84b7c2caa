// Read side of the memory port. The banks' read requests are arbitrated
// round-robin into the AR station, and read beats come back through the R
// input register at the east edge onto one broadcast bus, from which the
// station at each bank edge takes the beats with its bank's ID. A FIFO of line
// addresses per ID lets us report the line of a read that ended in an error.
module vmu_top_memory_read
  import vmu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             open,

  input  logic [BANKS-1:0]                 ar_valid,
  output logic [BANKS-1:0]                 ar_ready,
  input  logic [BANKS-1:0][LINE_BITS-1:0]  ar_line,
  input  logic [BANKS-1:0]                 ar_half,
  output logic [BANKS-1:0]                 r_valid,
  input  logic [BANKS-1:0]                 r_ready,
  output logic [BANKS-1:0][127:0]          r_data,
  output logic [BANKS-1:0][1:0]            r_resp,
  output logic [BANKS-1:0]                 r_last,

  output logic [AXI_ID_BITS-1:0]           axi_arid,
  output logic [31:0]                      axi_araddr,
  output logic [7:0]                       axi_arlen,
  output logic [2:0]                       axi_arsize,
  output logic [1:0]                       axi_arburst,
  output logic                             axi_arlock,
  output logic [3:0]                       axi_arcache,
  output logic [2:0]                       axi_arprot,
  output logic [3:0]                       axi_arqos,
  output logic                             axi_arvalid,
  input  logic                             axi_arready,
  input  logic [AXI_ID_BITS-1:0]           axi_rid,
  input  logic [127:0]                     axi_rdata,
  input  logic [1:0]                       axi_rresp,
  input  logic                             axi_rlast,
  input  logic                             axi_rvalid,
  output logic                             axi_rready,

  output logic                             error_valid,
  output logic [1:0]                       error_resp,
  output logic [LINE_BITS+1:0]             error_line
);

  localparam int AR_BITS = LINE_BITS + 2 + 1;
  localparam int BEAT_BITS = 128 + 2 + 1;
  localparam int POINTER_BITS = $clog2(MSHR_COUNT);

  // Read requests
  logic [BANKS-1:0]  ar_grant;
  logic              ar_station_ready;
  logic [AR_BITS-1:0] ar_selected;
  logic [AR_BITS-1:0] ar_station_out;

  vmu_top_arbiter #(
    .COUNT (BANKS)
  ) u_ar_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (ar_station_ready),
    .request (ar_valid),
    .grant   (ar_grant)
  );

  assign ar_ready = ar_grant;

  always_comb begin
    ar_selected = '0;
    for (int b = 0; b < BANKS; b++) begin
      ar_selected = ar_selected | ({ar_line[b], 2'(b), ar_half[b]} & {AR_BITS{ar_grant[b]}});
    end
  end

  vmu_top_station #(
    .WIDTH      (AR_BITS),
    .RESET_MASK (AR_BITS'(3'b110))
  ) u_ar_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (open),
    .in_valid  (|ar_grant),
    .in_ready  (ar_station_ready),
    .in_data   (ar_selected),
    .out_valid (axi_arvalid),
    .out_ready (axi_arready),
    .out_data  (ar_station_out)
  );

  assign axi_arid = ar_station_out[2:1];
  assign axi_araddr = {ar_station_out, 4'b0000};
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd4;
  assign axi_arburst = AXI_BURST_WRAP;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;
  assign axi_arqos = 4'b0000;

  // R input register at the east edge
  logic                 beat_valid;
  logic                 beat_ready;
  logic [BEAT_BITS-1:0] beat;
  logic [AXI_ID_BITS-1:0] beat_id;
  logic                 beat_fire;
  logic [BANKS-1:0]     bank_station_ready;

  vmu_top_station #(
    .WIDTH (AXI_ID_BITS + BEAT_BITS)
  ) u_r_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (open),
    .in_valid  (axi_rvalid),
    .in_ready  (axi_rready),
    .in_data   ({axi_rid, axi_rresp, axi_rlast, axi_rdata}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_id, beat})
  );

  assign beat_ready = bank_station_ready[beat_id];
  assign beat_fire = beat_valid & beat_ready;

  // Refill broadcast stations at the bank edges
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vmu_top_station #(
      .WIDTH (BEAT_BITS)
    ) u_refill_station (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .open      (1'b1),
      .in_valid  (beat_valid & (beat_id == 2'(b))),
      .in_ready  (bank_station_ready[b]),
      .in_data   (beat),
      .out_valid (r_valid[b]),
      .out_ready (r_ready[b]),
      .out_data  ({r_resp[b], r_last[b], r_data[b]})
    );
  end

  // Line address of every read in flight, one FIFO per ID
  logic [BANKS-1:0][MSHR_COUNT-1:0][LINE_BITS-1:0] pending_line;
  logic [BANKS-1:0][POINTER_BITS-1:0]             write_pointer;
  logic [BANKS-1:0][POINTER_BITS-1:0]             read_pointer;
  logic [BANKS-1:0]                               last_beat;

  for (genvar b = 0; b < BANKS; b++) begin : g_pending

    assign last_beat[b] = beat_fire & beat[128] & (beat_id == 2'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[b] <= '0;
        read_pointer[b] <= '0;
      end else begin
        if (ar_grant[b]) begin
          write_pointer[b] <= (write_pointer[b] == POINTER_BITS'(MSHR_COUNT - 1)) ? '0 : write_pointer[b] + 1'b1;
        end
        if (last_beat[b]) begin
          read_pointer[b] <= (read_pointer[b] == POINTER_BITS'(MSHR_COUNT - 1)) ? '0 : read_pointer[b] + 1'b1;
        end
      end
    end

    for (genvar e = 0; e < MSHR_COUNT; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (ar_grant[b] && write_pointer[b] == POINTER_BITS'(e)) begin
          pending_line[b][e] <= ar_line[b];
        end
      end
    end

  end

  // Error report, one cycle after the beat leaves the R input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= beat_fire & (beat[130:129] != AXI_RESP_OKAY);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_fire) begin
      error_resp <= beat[130:129];
      error_line <= {pending_line[beat_id][read_pointer[beat_id]], beat_id};
    end
  end

endmodule
