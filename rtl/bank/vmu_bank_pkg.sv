// Types and sizes used inside the bank partition
package vmu_bank_pkg;

  import vmu_pkg::*;

  // Table and queue sizes
  localparam int MSHR_BITS = $clog2(MSHR_COUNT);
  localparam int DATA_ENTRIES = 4;
  localparam int TAG_ENTRIES = 4;
  localparam int REPLAY_DEPTH = 3;
  localparam int RESPONSE_DEPTH = 6;

  // A request as it travels down the pipeline and waits in the replay queue
  typedef struct packed {
    logic [1:0]   kind;
    logic         flush;
    logic [24:0]  line;
    logic [1:0]   word;
    logic [127:0] data;
    logic [15:0]  be;
    logic [2:0]   source;
    logic [3:0]   slot;
  } request_t;

  // A request held as an MSHR target
  typedef struct packed {
    logic [1:0]   kind;
    logic [1:0]   word;
    logic [127:0] data;
    logic [15:0]  be;
    logic [2:0]   source;
    logic [3:0]   slot;
  } target_t;

  // One beat on the response channel
  typedef struct packed {
    logic [2:0]   source;
    logic [3:0]   slot;
    logic         half;
    logic [127:0] data;
  } response_t;

  // What occupies a pipeline slot
  typedef enum logic [2:0] {
    OP_REQUEST,
    OP_DATA_WRITE,
    OP_TAG_WRITE,
    OP_APPLY,
    OP_INSTALL,
    OP_PROBE,
    OP_EVICT,
    OP_CLEAR
  } op_e;

  // Flush walk steps
  localparam logic [1:0] WALK_PROBE = 2'd0;
  localparam logic [1:0] WALK_EVICT = 2'd1;
  localparam logic [1:0] WALK_CLEAR = 2'd2;

  // Control that travels beside the request fields. For internal operations
  // the set and tag ride in the request line.
  typedef struct packed {
    op_e        code;
    logic       from_replay;
    logic [1:0] beats;
    logic [1:0] entry;
    logic [1:0] way;
    logic       victim_dirty;
  } stage_t;

  // The input register also holds what the tag macros are to do
  typedef struct packed {
    stage_t      stage;
    logic        tag_enable;
    logic [3:0]  tag_write;
    logic [20:0] tag_word;
  } op_t;

  function automatic logic [1:0] beats_of(input logic [1:0] kind, input logic flush);
    logic [1:0] beats;
    beats = 2'd0;
    if (!flush && kind == KIND_LOAD) begin
      beats = 2'd1;
    end
    if (!flush && kind == KIND_VLOAD) begin
      beats = 2'd2;
    end
    return beats;
  endfunction

  function automatic logic [127:0] merge_bytes(input logic [127:0] old_data,
                                               input logic [127:0] new_data,
                                               input logic [15:0]  enables);
    logic [127:0] merged;
    for (int i = 0; i < 16; i++) begin
      merged[8*i +: 8] = enables[i] ? new_data[8*i +: 8] : old_data[8*i +: 8];
    end
    return merged;
  endfunction

endpackage
