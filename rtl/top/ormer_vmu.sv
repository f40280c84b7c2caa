// Top level of Ormer-VMU. The access partition on the west side feeds five
// request sources through the request crossbar to the four banks, and the
// response crossbar brings the banks' answers back to the lane and vector
// returns. Misses leave through the memory-port arbiter to AXI4 on the east
// side, and APB reaches the register file through a four-phase crossing.
module ormer_vmu
  import vmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // lanes and vector command
  input  logic         lane0_req_valid,
  output logic         lane0_req_ready,
  input  logic         lane0_req_write,
  input  logic [31:0]  lane0_req_addr,
  input  logic [63:0]  lane0_req_wdata,
  input  logic [7:0]   lane0_req_be,
  input  logic [4:0]   lane0_req_uthread,
  output logic         lane0_rsp_valid,
  input  logic         lane0_rsp_ready,
  output logic         lane0_rsp_vector,
  output logic [63:0]  lane0_rsp_data,
  output logic [4:0]   lane0_rsp_uthread,
  output logic [1:0]   lane0_rsp_mask,
  input  logic         lane0_vsd_valid,
  output logic         lane0_vsd_ready,
  input  logic [63:0]  lane0_vsd_data,

  input  logic         lane1_req_valid,
  output logic         lane1_req_ready,
  input  logic         lane1_req_write,
  input  logic [31:0]  lane1_req_addr,
  input  logic [63:0]  lane1_req_wdata,
  input  logic [7:0]   lane1_req_be,
  input  logic [4:0]   lane1_req_uthread,
  output logic         lane1_rsp_valid,
  input  logic         lane1_rsp_ready,
  output logic         lane1_rsp_vector,
  output logic [63:0]  lane1_rsp_data,
  output logic [4:0]   lane1_rsp_uthread,
  output logic [1:0]   lane1_rsp_mask,
  input  logic         lane1_vsd_valid,
  output logic         lane1_vsd_ready,
  input  logic [63:0]  lane1_vsd_data,

  input  logic         lane2_req_valid,
  output logic         lane2_req_ready,
  input  logic         lane2_req_write,
  input  logic [31:0]  lane2_req_addr,
  input  logic [63:0]  lane2_req_wdata,
  input  logic [7:0]   lane2_req_be,
  input  logic [4:0]   lane2_req_uthread,
  output logic         lane2_rsp_valid,
  input  logic         lane2_rsp_ready,
  output logic         lane2_rsp_vector,
  output logic [63:0]  lane2_rsp_data,
  output logic [4:0]   lane2_rsp_uthread,
  output logic [1:0]   lane2_rsp_mask,
  input  logic         lane2_vsd_valid,
  output logic         lane2_vsd_ready,
  input  logic [63:0]  lane2_vsd_data,

  input  logic         lane3_req_valid,
  output logic         lane3_req_ready,
  input  logic         lane3_req_write,
  input  logic [31:0]  lane3_req_addr,
  input  logic [63:0]  lane3_req_wdata,
  input  logic [7:0]   lane3_req_be,
  input  logic [4:0]   lane3_req_uthread,
  output logic         lane3_rsp_valid,
  input  logic         lane3_rsp_ready,
  output logic         lane3_rsp_vector,
  output logic [63:0]  lane3_rsp_data,
  output logic [4:0]   lane3_rsp_uthread,
  output logic [1:0]   lane3_rsp_mask,
  input  logic         lane3_vsd_valid,
  output logic         lane3_vsd_ready,
  input  logic [63:0]  lane3_vsd_data,

  input  logic         vcmd_valid,
  output logic         vcmd_ready,
  input  logic         vcmd_store,
  input  logic [31:0]  vcmd_addr,
  input  logic [6:0]   vcmd_len,
  output logic         vcmd_idle,

  // AXI4 memory port
  output logic [1:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [1:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [1:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // APB registers
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Resets
  logic clk_reset_n;
  logic top_rst_n;
  logic access_rst_n;
  logic [BANKS-1:0] bank_rst_n;
  logic apb_reset_n;

  vmu_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n       (clk_reset_n)
  );

  // One registered copy per partition and one for the top, so the reset
  // nets of the levels are timed apart and can be buffered on their own.
  always_ff @(posedge clk) begin
    top_rst_n <= clk_reset_n;
    access_rst_n <= clk_reset_n;
    bank_rst_n <= {BANKS{clk_reset_n}};
  end

  vmu_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .rst_n_async (apb_rst_n),
    .rst_n       (apb_reset_n)
  );

  // The clk side serves APB requests only while apb_rst_n is high. The third
  // stage makes the pin's rise arrive at least a cycle after the fall of a
  // request that the APB reset cleared, even if both synchronizers resolve late.
  logic apb_pin_sync;
  logic apb_running;

  vmu_reset_sync u_apb_pin_sync (
    .clk         (clk),
    .rst_n_async (apb_rst_n),
    .rst_n       (apb_pin_sync)
  );

  always_ff @(posedge clk) begin
    apb_running <= apb_pin_sync;
  end

  // Request channels
  logic [SOURCES-1:0]                 source_valid;
  logic [SOURCES-1:0]                 source_ready;
  logic [SOURCES-1:0][1:0]            source_bank;
  logic [SOURCES-1:0][1:0]            source_kind;
  logic [SOURCES-1:0]                 source_flush;
  logic [SOURCES-1:0][LINE_BITS-1:0]  source_line;
  logic [SOURCES-1:0][1:0]            source_word;
  logic [SOURCES-1:0][127:0]          source_data;
  logic [SOURCES-1:0][15:0]           source_be;
  logic [SOURCES-1:0][SLOT_BITS-1:0]  source_slot;

  logic [BANKS-1:0]                   req_valid;
  logic [BANKS-1:0]                   req_ready;
  logic [BANKS-1:0][1:0]              req_kind;
  logic [BANKS-1:0]                   req_flush;
  logic [BANKS-1:0][LINE_BITS-1:0]    req_line;
  logic [BANKS-1:0][1:0]              req_word;
  logic [BANKS-1:0][127:0]            req_data;
  logic [BANKS-1:0][15:0]             req_be;
  logic [BANKS-1:0][SOURCE_BITS-1:0]  req_source;
  logic [BANKS-1:0][SLOT_BITS-1:0]    req_slot;

  // Response channels
  logic [BANKS-1:0]                   rsp_valid;
  logic [BANKS-1:0]                   rsp_ready;
  logic [BANKS-1:0][SOURCE_BITS-1:0]  rsp_source;
  logic [BANKS-1:0][SLOT_BITS-1:0]    rsp_slot;
  logic [BANKS-1:0]                   rsp_half;
  logic [BANKS-1:0][127:0]            rsp_data;

  logic [LANES-1:0]                   ret_valid;
  logic [LANES-1:0][2:0]              ret_slot;
  logic [LANES-1:0][63:0]             ret_data;
  logic [1:0]                         vret_valid;
  logic [1:0][SLOT_BITS-1:0]          vret_slot;
  logic [1:0]                         vret_half;
  logic [1:0][127:0]                  vret_data;

  // Memory channels
  logic [BANKS-1:0]                   ar_valid;
  logic [BANKS-1:0]                   ar_ready;
  logic [BANKS-1:0][LINE_BITS-1:0]    ar_line;
  logic [BANKS-1:0]                   ar_half;
  logic [BANKS-1:0]                   r_valid;
  logic [BANKS-1:0]                   r_ready;
  logic [BANKS-1:0][127:0]            r_data;
  logic [BANKS-1:0][1:0]              r_resp;
  logic [BANKS-1:0]                   r_last;
  logic [BANKS-1:0]                   aw_valid;
  logic [BANKS-1:0]                   aw_ready;
  logic [BANKS-1:0][LINE_BITS-1:0]    aw_line;
  logic [BANKS-1:0]                   w_valid;
  logic [BANKS-1:0]                   w_ready;
  logic [BANKS-1:0][127:0]            w_data;
  logic [BANKS-1:0]                   w_last;
  logic [BANKS-1:0]                   b_valid;
  logic [BANKS-1:0]                   b_ready;
  logic [BANKS-1:0][1:0]              b_resp;

  // Status and events
  logic [BANKS-1:0]                   bank_init_done;
  logic [BANKS-1:0]                   bank_flush_done;
  logic [BANKS-1:0]                   bank_hit;
  logic [BANKS-1:0]                   bank_miss;
  logic [BANKS-1:0]                   bank_writeback;
  logic                               init_done;
  logic                               flush_start;
  logic                               flush_done;

  // The partitions' chains are joined to the top's chains after layout, so
  // their scan inputs are tied off here and the scan outputs stay low.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]                         access_scan_out;
  logic [BANKS-1:0][7:0]              bank_scan_out;
  logic [16:0]                        scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // Access partition
  vmu_access u_access (
    .clk               (clk),
    .rst_n             (access_rst_n),

    .lane0_req_valid   (lane0_req_valid),
    .lane0_req_ready   (lane0_req_ready),
    .lane0_req_write   (lane0_req_write),
    .lane0_req_addr    (lane0_req_addr),
    .lane0_req_wdata   (lane0_req_wdata),
    .lane0_req_be      (lane0_req_be),
    .lane0_req_uthread (lane0_req_uthread),
    .lane0_rsp_valid   (lane0_rsp_valid),
    .lane0_rsp_ready   (lane0_rsp_ready),
    .lane0_rsp_vector  (lane0_rsp_vector),
    .lane0_rsp_data    (lane0_rsp_data),
    .lane0_rsp_uthread (lane0_rsp_uthread),
    .lane0_rsp_mask    (lane0_rsp_mask),
    .lane0_vsd_valid   (lane0_vsd_valid),
    .lane0_vsd_ready   (lane0_vsd_ready),
    .lane0_vsd_data    (lane0_vsd_data),

    .lane1_req_valid   (lane1_req_valid),
    .lane1_req_ready   (lane1_req_ready),
    .lane1_req_write   (lane1_req_write),
    .lane1_req_addr    (lane1_req_addr),
    .lane1_req_wdata   (lane1_req_wdata),
    .lane1_req_be      (lane1_req_be),
    .lane1_req_uthread (lane1_req_uthread),
    .lane1_rsp_valid   (lane1_rsp_valid),
    .lane1_rsp_ready   (lane1_rsp_ready),
    .lane1_rsp_vector  (lane1_rsp_vector),
    .lane1_rsp_data    (lane1_rsp_data),
    .lane1_rsp_uthread (lane1_rsp_uthread),
    .lane1_rsp_mask    (lane1_rsp_mask),
    .lane1_vsd_valid   (lane1_vsd_valid),
    .lane1_vsd_ready   (lane1_vsd_ready),
    .lane1_vsd_data    (lane1_vsd_data),

    .lane2_req_valid   (lane2_req_valid),
    .lane2_req_ready   (lane2_req_ready),
    .lane2_req_write   (lane2_req_write),
    .lane2_req_addr    (lane2_req_addr),
    .lane2_req_wdata   (lane2_req_wdata),
    .lane2_req_be      (lane2_req_be),
    .lane2_req_uthread (lane2_req_uthread),
    .lane2_rsp_valid   (lane2_rsp_valid),
    .lane2_rsp_ready   (lane2_rsp_ready),
    .lane2_rsp_vector  (lane2_rsp_vector),
    .lane2_rsp_data    (lane2_rsp_data),
    .lane2_rsp_uthread (lane2_rsp_uthread),
    .lane2_rsp_mask    (lane2_rsp_mask),
    .lane2_vsd_valid   (lane2_vsd_valid),
    .lane2_vsd_ready   (lane2_vsd_ready),
    .lane2_vsd_data    (lane2_vsd_data),

    .lane3_req_valid   (lane3_req_valid),
    .lane3_req_ready   (lane3_req_ready),
    .lane3_req_write   (lane3_req_write),
    .lane3_req_addr    (lane3_req_addr),
    .lane3_req_wdata   (lane3_req_wdata),
    .lane3_req_be      (lane3_req_be),
    .lane3_req_uthread (lane3_req_uthread),
    .lane3_rsp_valid   (lane3_rsp_valid),
    .lane3_rsp_ready   (lane3_rsp_ready),
    .lane3_rsp_vector  (lane3_rsp_vector),
    .lane3_rsp_data    (lane3_rsp_data),
    .lane3_rsp_uthread (lane3_rsp_uthread),
    .lane3_rsp_mask    (lane3_rsp_mask),
    .lane3_vsd_valid   (lane3_vsd_valid),
    .lane3_vsd_ready   (lane3_vsd_ready),
    .lane3_vsd_data    (lane3_vsd_data),

    .vcmd_valid        (vcmd_valid),
    .vcmd_ready        (vcmd_ready),
    .vcmd_store        (vcmd_store),
    .vcmd_addr         (vcmd_addr),
    .vcmd_len          (vcmd_len),
    .vcmd_idle         (vcmd_idle),

    .src0_valid        (source_valid[0]),
    .src0_ready        (source_ready[0]),
    .src0_bank         (source_bank[0]),
    .src0_kind         (source_kind[0]),
    .src0_flush        (source_flush[0]),
    .src0_line         (source_line[0]),
    .src0_word         (source_word[0]),
    .src0_data         (source_data[0]),
    .src0_be           (source_be[0]),
    .src0_slot         (source_slot[0]),

    .src1_valid        (source_valid[1]),
    .src1_ready        (source_ready[1]),
    .src1_bank         (source_bank[1]),
    .src1_kind         (source_kind[1]),
    .src1_flush        (source_flush[1]),
    .src1_line         (source_line[1]),
    .src1_word         (source_word[1]),
    .src1_data         (source_data[1]),
    .src1_be           (source_be[1]),
    .src1_slot         (source_slot[1]),

    .src2_valid        (source_valid[2]),
    .src2_ready        (source_ready[2]),
    .src2_bank         (source_bank[2]),
    .src2_kind         (source_kind[2]),
    .src2_flush        (source_flush[2]),
    .src2_line         (source_line[2]),
    .src2_word         (source_word[2]),
    .src2_data         (source_data[2]),
    .src2_be           (source_be[2]),
    .src2_slot         (source_slot[2]),

    .src3_valid        (source_valid[3]),
    .src3_ready        (source_ready[3]),
    .src3_bank         (source_bank[3]),
    .src3_kind         (source_kind[3]),
    .src3_flush        (source_flush[3]),
    .src3_line         (source_line[3]),
    .src3_word         (source_word[3]),
    .src3_data         (source_data[3]),
    .src3_be           (source_be[3]),
    .src3_slot         (source_slot[3]),

    .src4_valid        (source_valid[4]),
    .src4_ready        (source_ready[4]),
    .src4_bank         (source_bank[4]),
    .src4_kind         (source_kind[4]),
    .src4_flush        (source_flush[4]),
    .src4_line         (source_line[4]),
    .src4_word         (source_word[4]),
    .src4_data         (source_data[4]),
    .src4_be           (source_be[4]),
    .src4_slot         (source_slot[4]),

    .ret0_valid        (ret_valid[0]),
    .ret0_slot         (ret_slot[0]),
    .ret0_data         (ret_data[0]),

    .ret1_valid        (ret_valid[1]),
    .ret1_slot         (ret_slot[1]),
    .ret1_data         (ret_data[1]),

    .ret2_valid        (ret_valid[2]),
    .ret2_slot         (ret_slot[2]),
    .ret2_data         (ret_data[2]),

    .ret3_valid        (ret_valid[3]),
    .ret3_slot         (ret_slot[3]),
    .ret3_data         (ret_data[3]),

    .vret0_valid       (vret_valid[0]),
    .vret0_slot        (vret_slot[0]),
    .vret0_half        (vret_half[0]),
    .vret0_data        (vret_data[0]),

    .vret1_valid       (vret_valid[1]),
    .vret1_slot        (vret_slot[1]),
    .vret1_half        (vret_half[1]),
    .vret1_data        (vret_data[1]),

    .ctl_init_done     (init_done),
    .ctl_flush_start   (flush_start),
    .ctl_flush_done    (flush_done),

    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          (access_scan_out)
  );

  // Request crossbar and bank edge stations
  vmu_top_request_crossbar u_request_crossbar (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .source_valid (source_valid),
    .source_ready (source_ready),
    .source_bank  (source_bank),
    .source_kind  (source_kind),
    .source_flush (source_flush),
    .source_line  (source_line),
    .source_word  (source_word),
    .source_data  (source_data),
    .source_be    (source_be),
    .source_slot  (source_slot),
    .bank_valid   (req_valid),
    .bank_ready   (req_ready),
    .bank_kind    (req_kind),
    .bank_flush   (req_flush),
    .bank_line    (req_line),
    .bank_word    (req_word),
    .bank_data    (req_data),
    .bank_be      (req_be),
    .bank_source  (req_source),
    .bank_slot    (req_slot)
  );

  // Response crossbar and return registers
  vmu_top_response_crossbar u_response_crossbar (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .bank_valid   (rsp_valid),
    .bank_ready   (rsp_ready),
    .bank_source  (rsp_source),
    .bank_slot    (rsp_slot),
    .bank_half    (rsp_half),
    .bank_data    (rsp_data),
    .lane_valid   (ret_valid),
    .lane_slot    (ret_slot),
    .lane_data    (ret_data),
    .vector_valid (vret_valid),
    .vector_slot  (vret_slot),
    .vector_half  (vret_half),
    .vector_data  (vret_data)
  );

  // Memory port
  logic                 read_error_valid;
  logic [1:0]           read_error_resp;
  logic [LINE_BITS+1:0] read_error_line;
  logic                 write_error_valid;
  logic [1:0]           write_error_resp;
  logic [LINE_BITS+1:0] write_error_line;

  vmu_top_memory_read u_memory_read (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .open        (init_done),
    .ar_valid    (ar_valid),
    .ar_ready    (ar_ready),
    .ar_line     (ar_line),
    .ar_half     (ar_half),
    .r_valid     (r_valid),
    .r_ready     (r_ready),
    .r_data      (r_data),
    .r_resp      (r_resp),
    .r_last      (r_last),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arlock  (axi_arlock),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arqos   (axi_arqos),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .error_valid (read_error_valid),
    .error_resp  (read_error_resp),
    .error_line  (read_error_line)
  );

  vmu_top_memory_write u_memory_write (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .open        (init_done),
    .aw_valid    (aw_valid),
    .aw_ready    (aw_ready),
    .aw_line     (aw_line),
    .w_valid     (w_valid),
    .w_ready     (w_ready),
    .w_data      (w_data),
    .w_last      (w_last),
    .b_valid     (b_valid),
    .b_ready     (b_ready),
    .b_resp      (b_resp),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awlock  (axi_awlock),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awqos   (axi_awqos),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .error_valid (write_error_valid),
    .error_resp  (write_error_resp),
    .error_line  (write_error_line)
  );

  // APB registers. Only the three low bits of a write have a meaning
  // (FLUSH, CLEAR and the AXI_ERROR clear), so only they cross.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] write_data_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        access_request;
  logic        access_write;
  logic [11:0] access_address;
  logic [2:0]  access_write_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;
  logic        access_error;

  assign write_data_unused = apb_pwdata[31:3];

  vmu_top_apb_port u_apb_port (
    .apb_clk            (apb_clk),
    .rst_n              (apb_reset_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata[2:0]),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error)
  );

  vmu_top_registers u_registers (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .apb_running        (apb_running),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .bank_init_done     (bank_init_done),
    .bank_flush_done    (bank_flush_done),
    .bank_hit           (bank_hit),
    .bank_miss          (bank_miss),
    .bank_writeback     (bank_writeback),
    .read_error_valid   (read_error_valid),
    .read_error_resp    (read_error_resp),
    .read_error_line    (read_error_line),
    .write_error_valid  (write_error_valid),
    .write_error_resp   (write_error_resp),
    .write_error_line   (write_error_line),
    .init_done          (init_done),
    .flush_start        (flush_start),
    .flush_done         (flush_done)
  );

  // Bank 0
  vmu_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_rst_n[0]),
    .req_valid      (req_valid[0]),
    .req_ready      (req_ready[0]),
    .req_kind       (req_kind[0]),
    .req_flush      (req_flush[0]),
    .req_line       (req_line[0]),
    .req_word       (req_word[0]),
    .req_data       (req_data[0]),
    .req_be         (req_be[0]),
    .req_source     (req_source[0]),
    .req_slot       (req_slot[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_ready      (rsp_ready[0]),
    .rsp_source     (rsp_source[0]),
    .rsp_slot       (rsp_slot[0]),
    .rsp_half       (rsp_half[0]),
    .rsp_data       (rsp_data[0]),
    .ar_valid       (ar_valid[0]),
    .ar_ready       (ar_ready[0]),
    .ar_line        (ar_line[0]),
    .ar_half        (ar_half[0]),
    .r_valid        (r_valid[0]),
    .r_ready        (r_ready[0]),
    .r_data         (r_data[0]),
    .r_resp         (r_resp[0]),
    .r_last         (r_last[0]),
    .aw_valid       (aw_valid[0]),
    .aw_ready       (aw_ready[0]),
    .aw_line        (aw_line[0]),
    .w_valid        (w_valid[0]),
    .w_ready        (w_ready[0]),
    .w_data         (w_data[0]),
    .w_last         (w_last[0]),
    .b_valid        (b_valid[0]),
    .b_ready        (b_ready[0]),
    .b_resp         (b_resp[0]),
    .ctl_init_done  (bank_init_done[0]),
    .evt_flush_done (bank_flush_done[0]),
    .evt_hit        (bank_hit[0]),
    .evt_miss       (bank_miss[0]),
    .evt_writeback  (bank_writeback[0]),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (bank_scan_out[0])
  );

  // Bank 1
  vmu_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_rst_n[1]),
    .req_valid      (req_valid[1]),
    .req_ready      (req_ready[1]),
    .req_kind       (req_kind[1]),
    .req_flush      (req_flush[1]),
    .req_line       (req_line[1]),
    .req_word       (req_word[1]),
    .req_data       (req_data[1]),
    .req_be         (req_be[1]),
    .req_source     (req_source[1]),
    .req_slot       (req_slot[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_ready      (rsp_ready[1]),
    .rsp_source     (rsp_source[1]),
    .rsp_slot       (rsp_slot[1]),
    .rsp_half       (rsp_half[1]),
    .rsp_data       (rsp_data[1]),
    .ar_valid       (ar_valid[1]),
    .ar_ready       (ar_ready[1]),
    .ar_line        (ar_line[1]),
    .ar_half        (ar_half[1]),
    .r_valid        (r_valid[1]),
    .r_ready        (r_ready[1]),
    .r_data         (r_data[1]),
    .r_resp         (r_resp[1]),
    .r_last         (r_last[1]),
    .aw_valid       (aw_valid[1]),
    .aw_ready       (aw_ready[1]),
    .aw_line        (aw_line[1]),
    .w_valid        (w_valid[1]),
    .w_ready        (w_ready[1]),
    .w_data         (w_data[1]),
    .w_last         (w_last[1]),
    .b_valid        (b_valid[1]),
    .b_ready        (b_ready[1]),
    .b_resp         (b_resp[1]),
    .ctl_init_done  (bank_init_done[1]),
    .evt_flush_done (bank_flush_done[1]),
    .evt_hit        (bank_hit[1]),
    .evt_miss       (bank_miss[1]),
    .evt_writeback  (bank_writeback[1]),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (bank_scan_out[1])
  );

  // Bank 2
  vmu_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_rst_n[2]),
    .req_valid      (req_valid[2]),
    .req_ready      (req_ready[2]),
    .req_kind       (req_kind[2]),
    .req_flush      (req_flush[2]),
    .req_line       (req_line[2]),
    .req_word       (req_word[2]),
    .req_data       (req_data[2]),
    .req_be         (req_be[2]),
    .req_source     (req_source[2]),
    .req_slot       (req_slot[2]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_ready      (rsp_ready[2]),
    .rsp_source     (rsp_source[2]),
    .rsp_slot       (rsp_slot[2]),
    .rsp_half       (rsp_half[2]),
    .rsp_data       (rsp_data[2]),
    .ar_valid       (ar_valid[2]),
    .ar_ready       (ar_ready[2]),
    .ar_line        (ar_line[2]),
    .ar_half        (ar_half[2]),
    .r_valid        (r_valid[2]),
    .r_ready        (r_ready[2]),
    .r_data         (r_data[2]),
    .r_resp         (r_resp[2]),
    .r_last         (r_last[2]),
    .aw_valid       (aw_valid[2]),
    .aw_ready       (aw_ready[2]),
    .aw_line        (aw_line[2]),
    .w_valid        (w_valid[2]),
    .w_ready        (w_ready[2]),
    .w_data         (w_data[2]),
    .w_last         (w_last[2]),
    .b_valid        (b_valid[2]),
    .b_ready        (b_ready[2]),
    .b_resp         (b_resp[2]),
    .ctl_init_done  (bank_init_done[2]),
    .evt_flush_done (bank_flush_done[2]),
    .evt_hit        (bank_hit[2]),
    .evt_miss       (bank_miss[2]),
    .evt_writeback  (bank_writeback[2]),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (bank_scan_out[2])
  );

  // Bank 3
  vmu_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_rst_n[3]),
    .req_valid      (req_valid[3]),
    .req_ready      (req_ready[3]),
    .req_kind       (req_kind[3]),
    .req_flush      (req_flush[3]),
    .req_line       (req_line[3]),
    .req_word       (req_word[3]),
    .req_data       (req_data[3]),
    .req_be         (req_be[3]),
    .req_source     (req_source[3]),
    .req_slot       (req_slot[3]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_ready      (rsp_ready[3]),
    .rsp_source     (rsp_source[3]),
    .rsp_slot       (rsp_slot[3]),
    .rsp_half       (rsp_half[3]),
    .rsp_data       (rsp_data[3]),
    .ar_valid       (ar_valid[3]),
    .ar_ready       (ar_ready[3]),
    .ar_line        (ar_line[3]),
    .ar_half        (ar_half[3]),
    .r_valid        (r_valid[3]),
    .r_ready        (r_ready[3]),
    .r_data         (r_data[3]),
    .r_resp         (r_resp[3]),
    .r_last         (r_last[3]),
    .aw_valid       (aw_valid[3]),
    .aw_ready       (aw_ready[3]),
    .aw_line        (aw_line[3]),
    .w_valid        (w_valid[3]),
    .w_ready        (w_ready[3]),
    .w_data         (w_data[3]),
    .w_last         (w_last[3]),
    .b_valid        (b_valid[3]),
    .b_ready        (b_ready[3]),
    .b_resp         (b_resp[3]),
    .ctl_init_done  (bank_init_done[3]),
    .evt_flush_done (bank_flush_done[3]),
    .evt_hit        (bank_hit[3]),
    .evt_miss       (bank_miss[3]),
    .evt_writeback  (bank_writeback[3]),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (bank_scan_out[3])
  );

endmodule
