// Response crossbar: the four banks to the four lane returns and the two
// vector return channels. Lane loads go by rsp_source, vector beats of banks
// 0 and 1 to vret0 and of banks 2 and 3 to vret1. Every output has its own
// round-robin arbiter and one register at the access partition. The outputs
// carry no ready because the access partition reserved room for every
// response when it issued the request.
module vmu_top_response_crossbar
  import vmu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [BANKS-1:0]                   bank_valid,
  output logic [BANKS-1:0]                   bank_ready,
  input  logic [BANKS-1:0][SOURCE_BITS-1:0]  bank_source,
  input  logic [BANKS-1:0][SLOT_BITS-1:0]    bank_slot,
  input  logic [BANKS-1:0]                   bank_half,
  input  logic [BANKS-1:0][127:0]            bank_data,

  output logic [LANES-1:0]                   lane_valid,
  output logic [LANES-1:0][2:0]              lane_slot,
  output logic [LANES-1:0][63:0]             lane_data,

  output logic [1:0]                         vector_valid,
  output logic [1:0][SLOT_BITS-1:0]          vector_slot,
  output logic [1:0]                         vector_half,
  output logic [1:0][127:0]                  vector_data
);

  localparam int LANE_BITS = 3 + 64;
  localparam int VECTOR_BITS = SLOT_BITS + 1 + 128;

  logic [BANKS-1:0][LANE_BITS-1:0]   bank_lane_payload;
  logic [BANKS-1:0][VECTOR_BITS-1:0] bank_vector_payload;
  logic [BANKS-1:0]                  bank_to_vector;
  logic [LANES-1:0][BANKS-1:0]       lane_grant;
  logic [1:0][1:0]                   vector_grant;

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

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    source_known: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) bank_valid[b] |-> bank_source[b] <= SOURCE_BITS'(VECTOR_SOURCE));
    assign bank_lane_payload[b] = {bank_slot[b][2:0], bank_data[b][63:0]};
    assign bank_vector_payload[b] = {bank_slot[b], bank_half[b], bank_data[b]};
    assign bank_to_vector[b] = bank_source[b] == SOURCE_BITS'(VECTOR_SOURCE);
  end

  // Lane returns
  for (genvar r = 0; r < LANES; r++) begin : g_lane

    logic [BANKS-1:0]     request;
    logic [LANE_BITS-1:0] selected;
    logic [LANE_BITS-1:0] payload;
    logic                 load_clk;

    for (genvar b = 0; b < BANKS; b++) begin : g_request
      assign request[b] = bank_valid[b] & (bank_source[b] == SOURCE_BITS'(r));
    end

    vmu_top_arbiter #(
      .COUNT (BANKS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (1'b1),
      .request (request),
      .grant   (lane_grant[r])
    );

    always_comb begin
      selected = '0;
      for (int b = 0; b < BANKS; b++) begin
        selected = selected | (bank_lane_payload[b] & {LANE_BITS{lane_grant[r][b]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[r] <= 1'b0;
      end else begin
        lane_valid[r] <= |request;
      end
    end

    vmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (|request),
      .scan_en   (scan_en),
      .gated_clk (load_clk)
    );

    always_ff @(posedge load_clk) begin
      payload <= selected;
    end

    assign {lane_slot[r], lane_data[r]} = payload;

  end

  // Vector returns, one channel per bank pair
  for (genvar v = 0; v < 2; v++) begin : g_vector

    logic [1:0]             request;
    logic [VECTOR_BITS-1:0] selected;
    logic [VECTOR_BITS-1:0] payload;
    logic                   load_clk;

    assign request = bank_valid[2*v+1:2*v] & bank_to_vector[2*v+1:2*v];

    vmu_top_arbiter #(
      .COUNT (2)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (1'b1),
      .request (request),
      .grant   (vector_grant[v])
    );

    assign selected = vector_grant[v][0] ? bank_vector_payload[2*v] : bank_vector_payload[2*v+1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vector_valid[v] <= 1'b0;
      end else begin
        vector_valid[v] <= |request;
      end
    end

    vmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (|request),
      .scan_en   (scan_en),
      .gated_clk (load_clk)
    );

    always_ff @(posedge load_clk) begin
      payload <= selected;
    end

    assign {vector_slot[v], vector_half[v], vector_data[v]} = payload;

  end

  // Each bank targets exactly one output, so its ready is the OR of its grants
  always_comb begin
    bank_ready = {vector_grant[1], vector_grant[0]};
    for (int r = 0; r < LANES; r++) begin
      bank_ready = bank_ready | lane_grant[r];
    end
  end

endmodule
