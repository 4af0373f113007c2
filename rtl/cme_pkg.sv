package cme_pkg;

  localparam int RECORD_BITS = 256;
  localparam int TOKEN_BITS = 258;

  // token kinds inside the merge tree
  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_PASS = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // descriptor kinds
  localparam logic [1:0] DESC_REBUILT = 2'd0;
  localparam logic [1:0] DESC_PASSED = 2'd1;
  localparam logic [1:0] DESC_JOB_END = 2'd2;
  localparam logic [1:0] DESC_RESET = 2'd3;

  // job beat kinds
  localparam logic [3:0] BEAT_MERGE_HEADER = 4'd1;
  localparam logic [3:0] BEAT_RUN_ADDRESS = 4'd2;
  localparam logic [3:0] BEAT_RUN_LAST = 4'd3;
  localparam logic [3:0] BEAT_SCORE_HEADER = 4'd4;

  // read streams
  localparam logic [4:0] STREAM_FENCE_BASE = 5'd8;
  localparam logic [4:0] STREAM_CANDIDATE_TABLE = 5'd16;
  localparam logic [4:0] STREAM_NEXT_TABLE = 5'd17;

  // depth of every leaf input queue of the merge tree, and the credits a run starts with
  localparam int LEAF_CREDITS = 4;

  // depth of the packer input queue, and the credits the merge tree root starts with
  localparam int ROOT_CREDITS = 4;

  localparam int DRAIN_CYCLES = 1024;

endpackage
