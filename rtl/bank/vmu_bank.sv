module vmu_bank
  import vmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // requests from the crossbar station
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_kind,
  input  logic         req_flush,
  input  logic [24:0]  req_line,
  input  logic [1:0]   req_word,
  input  logic [127:0] req_data,
  input  logic [15:0]  req_be,
  input  logic [2:0]   req_source,
  input  logic [3:0]   req_slot,

  // responses to the crossbar
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [2:0]   rsp_source,
  output logic [3:0]   rsp_slot,
  output logic         rsp_half,
  output logic [127:0] rsp_data,

  // memory read
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [24:0]  ar_line,
  output logic         ar_half,
  input  logic         r_valid,
  output logic         r_ready,
  input  logic [127:0] r_data,
  input  logic [1:0]   r_resp,
  input  logic         r_last,

  // memory write
  output logic         aw_valid,
  input  logic         aw_ready,
  output logic [24:0]  aw_line,
  output logic         w_valid,
  input  logic         w_ready,
  output logic [127:0] w_data,
  output logic         w_last,
  input  logic         b_valid,
  output logic         b_ready,
  input  logic [1:0]   b_resp,

  // status and events
  output logic         ctl_init_done,
  output logic         evt_flush_done,
  output logic         evt_hit,
  output logic         evt_miss,
  output logic         evt_writeback,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
