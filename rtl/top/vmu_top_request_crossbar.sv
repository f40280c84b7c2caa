// Request crossbar: the four lanes and the vector splitter to the four banks.
// Each bank has its own round-robin arbiter in front of a two-entry station
// at the bank edge. A source is ready in the cycle its bank's arbiter grants
// it, which depends only on the sources' valid and bank and on the stations'
// registered readies.
module vmu_top_request_crossbar
  import vmu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [SOURCES-1:0]                  source_valid,
  output logic [SOURCES-1:0]                  source_ready,
  input  logic [SOURCES-1:0][1:0]             source_bank,
  input  logic [SOURCES-1:0][1:0]             source_kind,
  input  logic [SOURCES-1:0]                  source_flush,
  input  logic [SOURCES-1:0][LINE_BITS-1:0]   source_line,
  input  logic [SOURCES-1:0][1:0]             source_word,
  input  logic [SOURCES-1:0][127:0]           source_data,
  input  logic [SOURCES-1:0][15:0]            source_be,
  input  logic [SOURCES-1:0][SLOT_BITS-1:0]   source_slot,

  output logic [BANKS-1:0]                    bank_valid,
  input  logic [BANKS-1:0]                    bank_ready,
  output logic [BANKS-1:0][1:0]               bank_kind,
  output logic [BANKS-1:0]                    bank_flush,
  output logic [BANKS-1:0][LINE_BITS-1:0]     bank_line,
  output logic [BANKS-1:0][1:0]               bank_word,
  output logic [BANKS-1:0][127:0]             bank_data,
  output logic [BANKS-1:0][15:0]              bank_be,
  output logic [BANKS-1:0][SOURCE_BITS-1:0]   bank_source,
  output logic [BANKS-1:0][SLOT_BITS-1:0]     bank_slot
);

  localparam int PAYLOAD_BITS = 2 + 1 + LINE_BITS + 2 + 128 + 16 + SLOT_BITS;
  localparam int STATION_BITS = PAYLOAD_BITS + SOURCE_BITS;

  logic [SOURCES-1:0][PAYLOAD_BITS-1:0] source_payload;
  logic [BANKS-1:0][SOURCES-1:0]        request;
  logic [BANKS-1:0][SOURCES-1:0]        grant;
  logic [BANKS-1:0]                     station_ready;
  logic [BANKS-1:0][STATION_BITS-1:0]   station_in;
  logic [BANKS-1:0][STATION_BITS-1:0]   station_out;

  // Source payloads
  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    assign source_payload[s] = {source_kind[s], source_flush[s], source_line[s], source_word[s], source_data[s], source_be[s], source_slot[s]};
  end

  // Grants back to the sources
  always_comb begin
    source_ready = '0;
    for (int b = 0; b < BANKS; b++) begin
      source_ready = source_ready | grant[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    logic [PAYLOAD_BITS-1:0] selected_payload;
    logic [SOURCE_BITS-1:0]  selected_source;

    for (genvar s = 0; s < SOURCES; s++) begin : g_request
      assign request[b][s] = source_valid[s] & (source_bank[s] == 2'(b));
    end

    vmu_top_arbiter #(
      .COUNT (SOURCES)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (station_ready[b]),
      .request (request[b]),
      .grant   (grant[b])
    );

    // One-hot select of the winner
    always_comb begin
      selected_payload = '0;
      selected_source = '0;
      for (int s = 0; s < SOURCES; s++) begin
        selected_payload = selected_payload | (source_payload[s] & {PAYLOAD_BITS{grant[b][s]}});
        selected_source = selected_source | (SOURCE_BITS'(s) & {SOURCE_BITS{grant[b][s]}});
      end
    end

    assign station_in[b] = {selected_source, selected_payload};

    vmu_top_station #(
      .WIDTH (STATION_BITS)
    ) u_station (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .open      (1'b1),
      .in_valid  (|request[b]),
      .in_ready  (station_ready[b]),
      .in_data   (station_in[b]),
      .out_valid (bank_valid[b]),
      .out_ready (bank_ready[b]),
      .out_data  (station_out[b])
    );

    assign {bank_source[b], bank_kind[b], bank_flush[b], bank_line[b], bank_word[b], bank_data[b], bank_be[b], bank_slot[b]} = station_out[b];

  end

endmodule
