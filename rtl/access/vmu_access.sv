module vmu_access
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

  // request crossbar sources; src4 is the vector splitter
  output logic         src0_valid,
  input  logic         src0_ready,
  output logic [1:0]   src0_bank,
  output logic [1:0]   src0_kind,
  output logic         src0_flush,
  output logic [24:0]  src0_line,
  output logic [1:0]   src0_word,
  output logic [127:0] src0_data,
  output logic [15:0]  src0_be,
  output logic [3:0]   src0_slot,

  output logic         src1_valid,
  input  logic         src1_ready,
  output logic [1:0]   src1_bank,
  output logic [1:0]   src1_kind,
  output logic         src1_flush,
  output logic [24:0]  src1_line,
  output logic [1:0]   src1_word,
  output logic [127:0] src1_data,
  output logic [15:0]  src1_be,
  output logic [3:0]   src1_slot,

  output logic         src2_valid,
  input  logic         src2_ready,
  output logic [1:0]   src2_bank,
  output logic [1:0]   src2_kind,
  output logic         src2_flush,
  output logic [24:0]  src2_line,
  output logic [1:0]   src2_word,
  output logic [127:0] src2_data,
  output logic [15:0]  src2_be,
  output logic [3:0]   src2_slot,

  output logic         src3_valid,
  input  logic         src3_ready,
  output logic [1:0]   src3_bank,
  output logic [1:0]   src3_kind,
  output logic         src3_flush,
  output logic [24:0]  src3_line,
  output logic [1:0]   src3_word,
  output logic [127:0] src3_data,
  output logic [15:0]  src3_be,
  output logic [3:0]   src3_slot,

  output logic         src4_valid,
  input  logic         src4_ready,
  output logic [1:0]   src4_bank,
  output logic [1:0]   src4_kind,
  output logic         src4_flush,
  output logic [24:0]  src4_line,
  output logic [1:0]   src4_word,
  output logic [127:0] src4_data,
  output logic [15:0]  src4_be,
  output logic [3:0]   src4_slot,

  input  logic         ret0_valid,
  input  logic [2:0]   ret0_slot,
  input  logic [63:0]  ret0_data,

  input  logic         ret1_valid,
  input  logic [2:0]   ret1_slot,
  input  logic [63:0]  ret1_data,

  input  logic         ret2_valid,
  input  logic [2:0]   ret2_slot,
  input  logic [63:0]  ret2_data,

  input  logic         ret3_valid,
  input  logic [2:0]   ret3_slot,
  input  logic [63:0]  ret3_data,

  input  logic         vret0_valid,
  input  logic [3:0]   vret0_slot,
  input  logic         vret0_half,
  input  logic [127:0] vret0_data,

  input  logic         vret1_valid,
  input  logic [3:0]   vret1_slot,
  input  logic         vret1_half,
  input  logic [127:0] vret1_data,

  // flush and initialization
  input  logic         ctl_init_done,
  input  logic         ctl_flush_start,
  input  logic         ctl_flush_done,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int COMMANDS = 4;
  localparam int NUMBER_BITS = 4;

  // lane ports as arrays
  logic [LANES-1:0]             lane_req_valid;
  logic [LANES-1:0]             lane_req_ready;
  logic [LANES-1:0]             lane_req_write;
  logic [LANES-1:0][31:0]       lane_req_addr;
  logic [LANES-1:0][63:0]       lane_req_wdata;
  logic [LANES-1:0][7:0]        lane_req_be;
  logic [LANES-1:0][4:0]        lane_req_uthread;
  logic [LANES-1:0]             lane_rsp_valid;
  logic [LANES-1:0]             lane_rsp_ready;
  logic [LANES-1:0]             lane_rsp_vector;
  logic [LANES-1:0][63:0]       lane_rsp_data;
  logic [LANES-1:0][4:0]        lane_rsp_uthread;
  logic [LANES-1:0][1:0]        lane_rsp_mask;
  logic [LANES-1:0]             lane_vsd_valid;
  logic [LANES-1:0]             lane_vsd_ready;
  logic [LANES-1:0][63:0]       lane_vsd_data;
  logic [LANES-1:0]             ret_valid;
  logic [LANES-1:0][2:0]        ret_slot;
  logic [LANES-1:0][63:0]       ret_data;

  logic [SOURCES-1:0]           src_valid;
  logic [SOURCES-1:0]           src_ready;
  logic [SOURCES-1:0][1:0]      src_bank;
  logic [SOURCES-1:0][1:0]      src_kind;
  logic [SOURCES-1:0]           src_flush;
  logic [SOURCES-1:0][24:0]     src_line;
  logic [SOURCES-1:0][1:0]      src_word;
  logic [SOURCES-1:0][127:0]    src_data;
  logic [SOURCES-1:0][15:0]     src_be;
  logic [SOURCES-1:0][3:0]      src_slot;

  assign lane_req_valid = {lane3_req_valid, lane2_req_valid, lane1_req_valid, lane0_req_valid};
  assign lane_req_write = {lane3_req_write, lane2_req_write, lane1_req_write, lane0_req_write};
  assign lane_req_addr = {lane3_req_addr, lane2_req_addr, lane1_req_addr, lane0_req_addr};
  assign lane_req_wdata = {lane3_req_wdata, lane2_req_wdata, lane1_req_wdata, lane0_req_wdata};
  assign lane_req_be = {lane3_req_be, lane2_req_be, lane1_req_be, lane0_req_be};
  assign lane_req_uthread = {lane3_req_uthread, lane2_req_uthread, lane1_req_uthread, lane0_req_uthread};
  assign lane_rsp_ready = {lane3_rsp_ready, lane2_rsp_ready, lane1_rsp_ready, lane0_rsp_ready};
  assign lane_vsd_valid = {lane3_vsd_valid, lane2_vsd_valid, lane1_vsd_valid, lane0_vsd_valid};
  assign lane_vsd_data = {lane3_vsd_data, lane2_vsd_data, lane1_vsd_data, lane0_vsd_data};
  assign ret_valid = {ret3_valid, ret2_valid, ret1_valid, ret0_valid};
  assign ret_slot = {ret3_slot, ret2_slot, ret1_slot, ret0_slot};
  assign ret_data = {ret3_data, ret2_data, ret1_data, ret0_data};
  assign src_ready = {src4_ready, src3_ready, src2_ready, src1_ready, src0_ready};

  assign {lane3_req_ready, lane2_req_ready, lane1_req_ready, lane0_req_ready} = lane_req_ready;
  assign {lane3_rsp_valid, lane2_rsp_valid, lane1_rsp_valid, lane0_rsp_valid} = lane_rsp_valid;
  assign {lane3_rsp_vector, lane2_rsp_vector, lane1_rsp_vector, lane0_rsp_vector} = lane_rsp_vector;
  assign {lane3_rsp_data, lane2_rsp_data, lane1_rsp_data, lane0_rsp_data} = lane_rsp_data;
  assign {lane3_rsp_uthread, lane2_rsp_uthread, lane1_rsp_uthread, lane0_rsp_uthread} = lane_rsp_uthread;
  assign {lane3_rsp_mask, lane2_rsp_mask, lane1_rsp_mask, lane0_rsp_mask} = lane_rsp_mask;
  assign {lane3_vsd_ready, lane2_vsd_ready, lane1_vsd_ready, lane0_vsd_ready} = lane_vsd_ready;

  assign {src4_valid, src3_valid, src2_valid, src1_valid, src0_valid} = src_valid;
  assign {src4_bank, src3_bank, src2_bank, src1_bank, src0_bank} = src_bank;
  assign {src4_kind, src3_kind, src2_kind, src1_kind, src0_kind} = src_kind;
  assign {src4_flush, src3_flush, src2_flush, src1_flush, src0_flush} = src_flush;
  assign {src4_line, src3_line, src2_line, src1_line, src0_line} = src_line;
  assign {src4_word, src3_word, src2_word, src1_word, src0_word} = src_word;
  assign {src4_data, src3_data, src2_data, src1_data, src0_data} = src_data;
  assign {src4_be, src3_be, src2_be, src1_be, src0_be} = src_be;
  assign {src4_slot, src3_slot, src2_slot, src1_slot, src0_slot} = src_slot;

  // local resets

  // control
  logic                         lane_open_next;
  logic                         command_open_next;
  logic                         marker_request;
  logic [1:0]                   marker_bank;
  logic                         marker_taken;
  logic                         stores_gathered;
  logic                         drained;

  // vector commands
  logic                         command_accept;
  logic [7:0]                   command_length;
  logic [NUMBER_BITS-1:0]       number_next;
  logic                         issue_done;
  logic                         line_offered;
  logic [COMMANDS-1:0]          command_valid;
  logic [COMMANDS-1:0]          command_store;
  logic [COMMANDS-1:0][NUMBER_BITS-1:0] command_number;
  logic [COMMANDS-1:0][26:0]    command_first_line;
  logic [COMMANDS-1:0][21:0]    command_next_block;
  logic [COMMANDS-1:0]          command_known;
  logic [COMMANDS-1:0][5:0]     command_low;
  logic [COMMANDS-1:0][5:0]     command_high;
  logic                         issue_load;
  logic                         load_store;
  logic [2:0]                   load_offset;
  logic [7:0]                   load_length;
  logic [4:0]                   load_first_low;
  logic                         load_single;
  logic                         issue_valid;
  logic                         issue_store;
  logic [NUMBER_BITS-1:0]       issue_number;
  logic [26:0]                  issue_first_line;
  logic [21:0]                  issue_next_block;
  logic [2:0]                   issue_offset;
  logic [7:0]                   issue_length;

  // lanes
  logic [LANES-1:0]             lane_accept;
  logic [LANES-1:0]             lane_older_pending;
  logic [LANES-1:0]             lane_empty;
  logic [LANES-1:0]             queue_room_next;
  logic [LANES-1:0][2:0]        queue_slot;

  // vector return buffer
  logic                         reserve_granted;
  logic                         reserve_waiting;
  logic                         reserve_port;
  logic [1:0]                   reserve_rotation;
  logic [LANES-1:0]             reserve_beat;
  logic [LANES-1:0]             reserve_high;
  logic [LANES-1:0]             reserve_straddle;
  logic [LANES-1:0][3:0]        reserve_index;
  logic [3:0]                   slot_tail;
  logic                         slot_room;
  logic [LANES-1:0]             beat_valid;
  logic [LANES-1:0][63:0]       beat_data;
  logic [LANES-1:0][4:0]        beat_uthread;
  logic [LANES-1:0][1:0]        beat_mask;
  logic [LANES-1:0]             beat_accept;

  // store data
  logic [LANES-1:0][31:0]       store_word;
  logic [LANES-1:0]             store_available;
  logic [LANES-1:0]             store_gathered;
  logic                         store_take;
  logic [LANES-1:0]             store_need;
  logic [LANES-1:0]             store_extra;
  logic                         splitter_empty;

  // The store buffers count a new command's beats a cycle after acceptance.
  logic                         store_accepted;
  logic [7:0]                   store_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_accepted <= 1'b0;
    end else begin
      store_accepted <= command_accept & vcmd_store;
    end
  end

  always_ff @(posedge clk) begin
    store_length <= command_length;
  end

  assign stores_gathered = (&store_gathered) & ~store_accepted;
  assign drained = (&lane_empty) & vcmd_idle & splitter_empty & ~(|store_available);

  vmu_access_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .ctl_init_done     (ctl_init_done),
    .ctl_flush_start   (ctl_flush_start),
    .ctl_flush_done    (ctl_flush_done),
    .stores_gathered   (stores_gathered),
    .drained           (drained),
    .marker_taken      (marker_taken),
    .lane_open_next    (lane_open_next),
    .command_open_next (command_open_next),
    .marker_request    (marker_request),
    .marker_bank       (marker_bank)
  );

  vmu_access_command_queue #(
    .DEPTH       (COMMANDS),
    .NUMBER_BITS (NUMBER_BITS)
  ) u_command_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .vcmd_valid         (vcmd_valid),
    .vcmd_ready         (vcmd_ready),
    .vcmd_store         (vcmd_store),
    .vcmd_addr          (vcmd_addr),
    .vcmd_len           (vcmd_len),
    .vcmd_idle          (vcmd_idle),
    .open_next          (command_open_next),
    .accept             (command_accept),
    .accept_length      (command_length),
    .number_next        (number_next),
    .issue_done         (issue_done),
    .grant              (src_ready[VECTOR_SOURCE]),
    .line_offered       (line_offered),
    .command_valid      (command_valid),
    .command_store      (command_store),
    .command_number     (command_number),
    .command_first_line (command_first_line),
    .command_next_block (command_next_block),
    .command_known      (command_known),
    .command_low        (command_low),
    .command_high       (command_high),
    .issue_load         (issue_load),
    .load_store         (load_store),
    .load_offset        (load_offset),
    .load_length        (load_length),
    .load_first_low     (load_first_low),
    .load_single        (load_single),
    .issue_valid        (issue_valid),
    .issue_store        (issue_store),
    .issue_number       (issue_number),
    .issue_first_line   (issue_first_line),
    .issue_next_block   (issue_next_block),
    .issue_offset       (issue_offset),
    .issue_length       (issue_length)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vmu_access_lane_request #(
      .COMMANDS    (COMMANDS),
      .NUMBER_BITS (NUMBER_BITS)
    ) u_request (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .req_valid          (lane_req_valid[lane]),
      .req_ready          (lane_req_ready[lane]),
      .req_write          (lane_req_write[lane]),
      .req_addr           (lane_req_addr[lane]),
      .req_wdata          (lane_req_wdata[lane]),
      .req_be             (lane_req_be[lane]),
      .open_next          (lane_open_next),
      .queue_room_next    (queue_room_next[lane]),
      .queue_slot         (queue_slot[lane]),
      .number_next        (number_next),
      .accept             (lane_accept[lane]),
      .command_valid      (command_valid),
      .command_store      (command_store),
      .command_number     (command_number),
      .command_first_line (command_first_line),
      .command_next_block (command_next_block),
      .command_known      (command_known),
      .command_low        (command_low),
      .command_high       (command_high),
      .issue_number       (issue_number),
      .older_pending      (lane_older_pending[lane]),
      .empty              (lane_empty[lane]),
      .src_valid          (src_valid[lane]),
      .src_ready          (src_ready[lane]),
      .src_bank           (src_bank[lane]),
      .src_kind           (src_kind[lane]),
      .src_flush          (src_flush[lane]),
      .src_line           (src_line[lane]),
      .src_word           (src_word[lane]),
      .src_data           (src_data[lane]),
      .src_be             (src_be[lane]),
      .src_slot           (src_slot[lane])
    );

    vmu_access_return_queue u_return (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .allocate         (lane_accept[lane] & ~lane_req_write[lane]),
      .allocate_uthread (lane_req_uthread[lane]),
      .allocate_slot    (queue_slot[lane]),
      .room_next        (queue_room_next[lane]),
      .ret_valid        (ret_valid[lane]),
      .ret_slot         (ret_slot[lane]),
      .ret_data         (ret_data[lane]),
      .beat_valid       (beat_valid[lane]),
      .beat_data        (beat_data[lane]),
      .beat_uthread     (beat_uthread[lane]),
      .beat_mask        (beat_mask[lane]),
      .beat_accept      (beat_accept[lane]),
      .rsp_valid        (lane_rsp_valid[lane]),
      .rsp_ready        (lane_rsp_ready[lane]),
      .rsp_vector       (lane_rsp_vector[lane]),
      .rsp_data         (lane_rsp_data[lane]),
      .rsp_uthread      (lane_rsp_uthread[lane]),
      .rsp_mask         (lane_rsp_mask[lane])
    );

    vmu_access_store_buffer #(
      .LANE (lane)
    ) u_store (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .vsd_valid    (lane_vsd_valid[lane]),
      .vsd_ready    (lane_vsd_ready[lane]),
      .vsd_data     (lane_vsd_data[lane]),
      .init_done    (ctl_init_done),
      .store_accept (store_accepted),
      .store_length (store_length),
      .take         (store_take),
      .need         (store_need[lane]),
      .extra        (store_extra[lane]),
      .front_word   (store_word[lane]),
      .available    (store_available[lane]),
      .gathered     (store_gathered[lane])
    );
  end

  vmu_access_splitter u_splitter (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .issue_load       (issue_load),
    .load_store       (load_store),
    .load_offset      (load_offset),
    .load_length      (load_length),
    .load_first_low   (load_first_low),
    .load_single      (load_single),
    .issue_valid      (issue_valid),
    .issue_store      (issue_store),
    .issue_first_line (issue_first_line),
    .issue_next_block (issue_next_block),
    .issue_offset     (issue_offset),
    .issue_length     (issue_length),
    .older_pending    (|lane_older_pending),
    .issue_done       (issue_done),
    .line_offered     (line_offered),
    .slot_room        (slot_room),
    .slot_tail        (slot_tail),
    .reserve_granted  (reserve_granted),
    .reserve_waiting  (reserve_waiting),
    .reserve_port     (reserve_port),
    .reserve_rotation (reserve_rotation),
    .reserve_beat     (reserve_beat),
    .reserve_high     (reserve_high),
    .reserve_straddle (reserve_straddle),
    .reserve_index    (reserve_index),
    .store_word       (store_word),
    .store_available  (store_available),
    .store_take       (store_take),
    .store_need       (store_need),
    .store_extra      (store_extra),
    .marker_request   (marker_request),
    .marker_bank      (marker_bank),
    .marker_taken     (marker_taken),
    .empty            (splitter_empty),
    .src_valid        (src_valid[VECTOR_SOURCE]),
    .src_ready        (src_ready[VECTOR_SOURCE]),
    .src_bank         (src_bank[VECTOR_SOURCE]),
    .src_kind         (src_kind[VECTOR_SOURCE]),
    .src_flush        (src_flush[VECTOR_SOURCE]),
    .src_line         (src_line[VECTOR_SOURCE]),
    .src_word         (src_word[VECTOR_SOURCE]),
    .src_data         (src_data[VECTOR_SOURCE]),
    .src_be           (src_be[VECTOR_SOURCE]),
    .src_slot         (src_slot[VECTOR_SOURCE])
  );

  vmu_access_return_buffer u_return_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .grant            (src_ready[VECTOR_SOURCE]),
    .reserve_granted  (reserve_granted),
    .reserve_waiting  (reserve_waiting),
    .reserve_port     (reserve_port),
    .reserve_rotation (reserve_rotation),
    .reserve_beat     (reserve_beat),
    .reserve_high     (reserve_high),
    .reserve_straddle (reserve_straddle),
    .reserve_index    (reserve_index),
    .tail_slot        (slot_tail),
    .room             (slot_room),
    .vret0_valid      (vret0_valid),
    .vret0_slot       (vret0_slot),
    .vret0_half       (vret0_half),
    .vret0_data       (vret0_data),
    .vret1_valid      (vret1_valid),
    .vret1_slot       (vret1_slot),
    .vret1_half       (vret1_half),
    .vret1_data       (vret1_data),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_uthread     (beat_uthread),
    .beat_mask        (beat_mask),
    .beat_accept      (beat_accept)
  );

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
