// Shared sizes and encodings of Ormer-VMU
package vmu_pkg;

  // Cache organization
  localparam int BANKS = 4;
  localparam int WAYS = 4;
  localparam int SETS = 64;
  localparam int SET_BITS = 6;
  localparam int TAG_BITS = 19;
  localparam int LINE_BITS = TAG_BITS + SET_BITS;
  localparam int DATA_ROWS = WAYS * SETS;

  // Miss-status registers per bank, set from the first synthesis (6 to 12)
  localparam int MSHR_COUNT = 6;
  localparam int MSHR_TARGETS = 4;

  // Access partition
  localparam int LANES = 4;
  localparam int SOURCES = LANES + 1;
  localparam int VECTOR_SOURCE = LANES;
  localparam int RETURN_QUEUE_DEPTH = 8;
  localparam int RETURN_BUFFER_SLOTS = 12;
  localparam int SLOT_BITS = 4;
  localparam int SOURCE_BITS = 3;

  // Memory port
  localparam int AXI_ID_BITS = 2;
  localparam int AXI_DATA_BITS = 128;

  // Request kinds on the bank request channel
  localparam logic [1:0] KIND_LOAD = 2'd0;
  localparam logic [1:0] KIND_STORE = 2'd1;
  localparam logic [1:0] KIND_VLOAD = 2'd2;
  localparam logic [1:0] KIND_VSTORE = 2'd3;

  // AXI burst and response codes
  localparam logic [1:0] AXI_BURST_INCR = 2'b01;
  localparam logic [1:0] AXI_BURST_WRAP = 2'b10;
  localparam logic [1:0] AXI_RESP_OKAY = 2'b00;

  // APB register map (byte offsets)
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR_ADDR = 12'h00C;
  localparam logic [11:0] REG_COUNTER_BASE = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h564D_0200;

endpackage
