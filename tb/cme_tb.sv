`timescale 1ns/1ps

`ifndef CME_RUNS
`define CME_RUNS 6
`endif

module cme_tb;

  localparam int MAX_RUNS = `CME_RUNS;
  localparam int MEM_WORDS = 65536;
  localparam int DRAIN = 1024;

  localparam logic [1:0] JOB_MERGE = 2'd0;
  localparam logic [1:0] JOB_SCORE = 2'd1;
  localparam logic [1:0] JOB_MALFORMED = 2'd2;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_EVENTS = 12'h00C;
  localparam logic [11:0] REG_JOBS = 12'h010;
  localparam logic [11:0] REG_RECORDS_IN = 12'h014;
  localparam logic [11:0] REG_RECORDS_OUT = 12'h018;
  localparam logic [11:0] REG_RECORDS_DROPPED = 12'h01C;
  localparam logic [11:0] REG_BLOCKS_PASSED = 12'h020;
  localparam logic [11:0] REG_BLOCKS_FETCHED = 12'h024;
  localparam logic [11:0] REG_BLOCKS_WRITTEN = 12'h028;
  localparam logic [11:0] REG_STALE_BEATS = 12'h02C;
  localparam logic [11:0] REG_EXCESS_BEATS = 12'h030;
  localparam logic [11:0] REG_MALFORMED_BEATS = 12'h034;
  localparam logic [11:0] REG_ORDER_ERRORS = 12'h038;
  localparam logic [11:0] REG_SCORE = 12'h040;

  localparam logic [31:0] ID_VALUE = {24'h434D45, 4'(MAX_RUNS - 6), 4'h1};

  localparam logic [4:0] EV_DONE = 5'b00001;
  localparam logic [4:0] EV_MALFORMED = 5'b00010;
  localparam logic [4:0] EV_STALE = 5'b00100;
  localparam logic [4:0] EV_EXCESS = 5'b01000;
  localparam logic [4:0] EV_ORDER = 5'b10000;

  typedef struct packed {
    logic [7:0] tag;
    logic [1:0] kind;
    int serial;
    int wr_first;
    int wr_count;
    int desc_first;
    int desc_count;
    int req_first;
    int req_count;
    int records_in;
    int dropped;
    int fetched;
    int order_errors;
    logic [31:0] score;
  } job_t;

  typedef struct packed {
    int ready;
    int seq;
    int generation;
    logic [7:0] tag;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int aw_delay;
    int w_delay;
  } axi_write_t;

  typedef struct packed {
    logic [11:0] addr;
    int delay;
  } axi_read_t;

  typedef struct packed {
    logic aborted;
    logic [1:0] resp;
    logic [31:0] data;
  } axi_result_t;

  // ports
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic rd_req_valid;
  logic rd_req_ready = 1'b0;
  logic [63:0] rd_req_data;
  logic rd_ret_valid = 1'b0;
  logic rd_ret_ready;
  logic [255:0] rd_ret_data = '0;
  logic [7:0] rd_ret_tag = '0;

  logic wr_valid;
  logic wr_ready = 1'b0;
  logic [255:0] wr_data;
  logic wr_first;
  logic wr_last;
  logic desc_valid;
  logic desc_ready = 1'b0;
  logic [63:0] desc_data;
  logic [1:0] desc_kind;

  logic job_valid = 1'b0;
  logic job_ready;
  logic [127:0] job_data = '0;

  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_phase;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cme dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n (reg_rst_n),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_req_ready),
    .rd_req_data (rd_req_data),
    .rd_ret_valid (rd_ret_valid),
    .rd_ret_ready (rd_ret_ready),
    .rd_ret_data (rd_ret_data),
    .rd_ret_tag (rd_ret_tag),
    .wr_valid (wr_valid),
    .wr_ready (wr_ready),
    .wr_data (wr_data),
    .wr_first (wr_first),
    .wr_last (wr_last),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data (desc_data),
    .desc_kind (desc_kind),
    .job_valid (job_valid),
    .job_ready (job_ready),
    .job_data (job_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata (axi_wdata),
    .axi_wstrb (axi_wstrb),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bresp (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata (axi_rdata),
    .axi_rresp (axi_rresp),
    .axi_phase (axi_phase),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // failure reporting
  int cycle = 0;
  int error_count = 0;
  int max_errors = 1;
  bit trace = 0;
  string test_name = "workload";

  function automatic void fail(string reason);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, reason);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL %s", reason);
      $fatal(1, "test %s failed", test_name);
    end
  endfunction

  // random numbers
  logic [63:0] test_rng = 64'h9E3779B97F4A7C15;
  logic [63:0] agent_rng = 64'hD1B54A32D192ED03;

  function automatic logic [31:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic logic [31:0] trand();
    return next_random(test_rng);
  endfunction

  function automatic logic [31:0] arand();
    return next_random(agent_rng);
  endfunction

  function automatic int tpick(int n);
    logic [31:0] value;
    value = trand();
    return (n <= 1) ? 0 : int'(value % 32'(n));
  endfunction

  function automatic bit tchance(int percent);
    return tpick(100) < percent;
  endfunction

  function automatic bit achance(int percent);
    logic [31:0] value;
    value = arand();
    return int'(value % 100) < percent;
  endfunction

  function automatic logic [63:0] trand64();
    return {trand(), trand()};
  endfunction

  // memory behind the read port
  logic [255:0] mem [0:MEM_WORDS-1];
  int alloc_next = 0;
  logic [26:0] addr_high = '0;

  function automatic int word_of(logic [47:0] addr);
    return int'(addr[20:5]);
  endfunction

  function automatic logic [47:0] alloc_words(int words, int align);
    logic [47:0] addr;
    alloc_next = (alloc_next + align - 1) / align * align;
    if (alloc_next + words > MEM_WORDS) begin
      alloc_next = 0;
    end
    addr = {addr_high, 16'(alloc_next), 5'b0};
    alloc_next += words;
    return addr;
  endfunction

  function automatic void alloc_restart(int words);
    if (alloc_next + words > MEM_WORDS) begin
      alloc_next = 0;
    end
  endfunction

  // expected traffic
  logic [257:0] wr_store [$];
  logic [65:0] desc_store [$];
  logic [52:0] req_store [$];
  job_t job_q [$];
  job_t job_run;
  int job_serial = 0;

  logic [257:0] exp_wr [$];
  int exp_wr_job [$];
  logic [65:0] exp_desc [$];
  int exp_desc_job [$];
  logic [47:0] exp_beat [0:31][$];
  int outstanding [0:31];

  // captured traffic
  logic [257:0] cap_wr [$];
  logic [65:0] cap_desc [$];

  // per job rate figures
  int stat_first_wr [0:255];
  int stat_last_tok [0:255];
  int stat_wr [0:255];
  int stat_desc [0:255];
  int wr_cycles [$];
  int pass_cycle [$];
  int pass_job [$];

  // job driver
  logic [127:0] drv_job_q [$];
  bit job_offer = 0;
  bit job_taken = 0;
  int job_gap_pct = 0;

  // intake model
  int intake_state = 0;
  int intake_runs = 0;
  int intake_index = 0;
  bit in_flight = 0;
  int job_end_cycle = 0;
  logic [7:0] last_tag = '0;
  bit tag_known = 0;
  bit ctrl_enable = 1;
  int ctrl_settle = 0;

  // first read request of a job
  localparam int REQUEST_WAIT = 16;
  int req_due = 0;

  // read epoch model
  int epoch_lo = 0;
  int epoch_span = 0;
  bit epoch_fixed = 0;

  // register model
  int unsigned cnt [4:14];
  int unsigned cnt_uncertain = 0;
  logic [4:0] ev_exp = '0;
  logic [4:0] ev_dc = '0;
  logic [31:0] score_exp = '0;
  bit score_dc = 0;

  // return port model
  beat_t ret_q [0:31][$];
  int ret_seq = 0;
  int ret_latency = 32;
  int ret_jitter = 0;
  int ret_bubble_pct = 0;
  bit ret_interleave = 0;
  bit ret_freeze = 0;
  bit ret_offer = 0;
  int ret_stream = 0;
  int extra_after_last [0:31];
  int dram_generation = 0;
  int req_ready_pct = 100;
  int req_hold = 0;
  int req_hold_left = 0;
  int req_block_taken = 0;
  int req_wait = 0;
  int req_held = 0;
  int req_last_taken = -2;
  int wr_ready_pct = 100;
  int desc_ready_pct = 100;
  bit desc_hold = 0;
  bit desc_hold_end = 0;
  bit wr_hold = 0;

  // reset tracking
  int core_low = 1;
  int reg_low = 1;
  int both_low = 0;
  int both_max = 0;
  int core_since = 0;
  int reg_since = 0;
  bit powered = 0;
  int phase_skip = 8;
  bit phase_known = 0;
  logic phase_prev = 1'b0;

  // output stability
  bit req_prev_valid = 0;
  bit req_prev_ready = 0;
  logic [63:0] req_prev_data;
  bit wr_prev_valid = 0;
  bit wr_prev_ready = 0;
  logic [257:0] wr_prev_data;
  bit desc_prev_valid = 0;
  bit desc_prev_ready = 0;
  logic [65:0] desc_prev_data;

  // register master
  axi_write_t axi_wr_q [$];
  axi_read_t axi_rd_q [$];
  axi_result_t axi_wr_results [$];
  axi_result_t axi_rd_results [$];
  axi_write_t axi_wr_cur;
  axi_read_t axi_rd_cur;
  bit wr_active = 0;
  bit aw_offered = 0;
  bit w_offered = 0;
  bit aw_done = 0;
  bit w_done = 0;
  int aw_wait = 0;
  int w_wait = 0;
  int aw_cycle = 0;
  int w_cycle = 0;
  int write_taken_cycle = 0;
  bit rd_active = 0;
  bit ar_offered = 0;
  bit ar_done = 0;
  int ar_wait = 0;
  int ar_cycle = 0;
  int b_ready_pct = 100;
  int r_ready_pct = 100;
  bit b_prev_valid = 0;
  bit b_prev_ready = 0;
  logic [1:0] b_prev_resp;
  bit r_prev_valid = 0;
  bit r_prev_ready = 0;
  logic [33:0] r_prev_data;

  // record helpers
  function automatic bit rec_after(logic [255:0] a, logic [255:0] b);
    if (a[255:128] != b[255:128]) begin
      return a[255:128] > b[255:128];
    end
    return a[63:0] < b[63:0];
  endfunction

  function automatic bit tok_before(logic [256:0] a, logic [256:0] b);
    if (a[255:128] != b[255:128]) begin
      return a[255:128] < b[255:128];
    end
    return a[63:0] > b[63:0];
  endfunction

  function automatic bit overlaps(logic [63:0] lo_a, logic [63:0] hi_a, logic [63:0] lo_b, logic [63:0] hi_b);
    return lo_a <= hi_b && lo_b <= hi_a;
  endfunction

  function automatic logic [65:0] job_end(logic [7:0] tag, bit score, bit malformed, bit order, logic [31:0] low);
    return {2'd2, tag, score, malformed, order, 21'd0, low};
  endfunction

  // job beats
  function automatic logic [127:0] beat_merge_header(int runs, logic [7:0] tag, bit bottom);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = 4'd1;
    beat[123:120] = 4'(runs);
    beat[119:112] = tag;
    beat[104] = bottom;
    return beat;
  endfunction

  function automatic logic [127:0] beat_run_address(int run, int blocks, logic [47:0] fence_addr, logic [47:0] block_addr);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = 4'd2;
    beat[122:120] = 3'(run);
    beat[112:104] = 9'(blocks);
    beat[95:48] = fence_addr;
    beat[47:0] = block_addr;
    return beat;
  endfunction

  function automatic logic [127:0] beat_run_last(int run, logic [63:0] last);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = 4'd3;
    beat[122:120] = 3'(run);
    beat[63:0] = last;
    return beat;
  endfunction

  function automatic logic [127:0] beat_score_header(logic [7:0] tag, int cand, int next, logic [47:0] cand_addr, logic [47:0] next_addr);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = 4'd4;
    beat[119:112] = tag;
    beat[110:104] = 7'(cand);
    beat[102:96] = 7'(next);
    beat[95:48] = cand_addr;
    beat[47:0] = next_addr;
    return beat;
  endfunction

  // reserved bits and address bits 4:0 are ignored by the intake
  function automatic logic [127:0] add_junk(logic [127:0] beat);
    logic [127:0] junk;
    junk = {trand(), trand(), trand(), trand()};
    case (beat[127:124])
      4'd1: begin
        beat[111:105] = junk[6:0];
        beat[103:0] = junk[110:7];
      end
      4'd2: begin
        beat[123] = junk[123];
        beat[119:113] = junk[119:113];
        beat[103:96] = junk[103:96];
        beat[52:48] = junk[52:48];
        beat[4:0] = junk[4:0];
      end
      4'd3: begin
        beat[123] = junk[123];
        beat[119:64] = junk[119:64];
      end
      4'd4: begin
        beat[123:120] = junk[123:120];
        beat[111] = junk[111];
        beat[103] = junk[103];
        beat[52:48] = junk[52:48];
        beat[4:0] = junk[4:0];
      end
      default: ;
    endcase
    return beat;
  endfunction

  // merge reference
  int g_runs = 1;
  logic [7:0] g_tag = '0;
  bit g_bottom = 0;
  logic [47:0] g_fence_addr [0:7];
  logic [47:0] g_block_addr [0:7];
  int g_blocks [0:7];
  logic [63:0] g_last [0:7];

  logic [63:0] m_fence [0:7][$];
  bit m_pass [0:7][$];
  logic [256:0] m_tok [0:7][$];

  function automatic logic [63:0] read_fence(int run, int block);
    logic [255:0] word;
    word = mem[word_of({g_fence_addr[run][47:5], 5'b0} + 48'(32 * (block / 4)))];
    return word[64 * (block % 4) +: 64];
  endfunction

  function automatic void model_merge(ref job_t job);
    logic [47:0] base;
    logic [63:0] lo;
    logic [63:0] hi;
    logic [255:0] word;
    logic [255:0] last;
    logic [256:0] marker;
    logic [255:0] open_block [$];
    logic [127:0] last_key;
    bit have_last;
    bit have_key;
    bit pass;
    int head [0:7];
    int best;
    int records_out;
    logic [256:0] token;

    job.kind = JOB_MERGE;
    job.tag = g_tag;
    job.wr_first = wr_store.size();
    job.desc_first = desc_store.size();
    job.req_first = req_store.size();
    job.records_in = 0;
    job.dropped = 0;
    job.fetched = 0;
    job.order_errors = 0;
    job.score = '0;

    // gate decisions and reads
    for (int r = 0; r < g_runs; r++) begin
      m_fence[r].delete();
      m_pass[r].delete();
      m_tok[r].delete();
      for (int j = 0; j < g_blocks[r]; j++) begin
        m_fence[r].push_back(read_fence(r, j));
      end
    end
    for (int r = 0; r < g_runs; r++) begin
      base = {g_fence_addr[r][47:5], 5'b0};
      for (int k = 0; k < (g_blocks[r] + 3) / 4; k++) begin
        req_store.push_back({5'(8 + r), base + 48'(32 * k)});
      end
    end
    for (int r = 0; r < g_runs; r++) begin
      base = {g_block_addr[r][47:5], 5'b0};
      for (int j = 0; j < g_blocks[r]; j++) begin
        lo = m_fence[r][j];
        hi = (j + 1 < g_blocks[r]) ? m_fence[r][j + 1] : g_last[r];
        pass = !g_bottom;
        for (int s = 0; s < g_runs; s++) begin
          if (s != r && overlaps(lo, hi, m_fence[s][0], g_last[s])) begin
            pass = 0;
          end
        end
        m_pass[r].push_back(pass);
        if (!pass) begin
          job.fetched++;
          for (int b = 0; b < 128; b++) begin
            req_store.push_back({5'(r), base + 48'(4096 * j + 32 * b)});
          end
        end
      end
    end
    job.req_count = req_store.size() - job.req_first;

    // unpackers
    for (int r = 0; r < g_runs; r++) begin
      base = {g_block_addr[r][47:5], 5'b0};
      have_last = 0;
      last = '0;
      for (int j = 0; j < g_blocks[r]; j++) begin
        if (m_pass[r][j]) begin
          marker = '0;
          marker[256] = 1'b1;
          marker[255:192] = m_fence[r][j];
          marker[74:72] = 3'(r);
          marker[71:64] = 8'(j);
          m_tok[r].push_back(marker);
        end else begin
          for (int s = 0; s < 128; s++) begin
            word = mem[word_of(base + 48'(4096 * j + 32 * s))];
            if (&word) begin
              continue;
            end
            if (have_last && !rec_after(word, last)) begin
              job.order_errors++;
              continue;
            end
            m_tok[r].push_back({1'b0, word});
            last = word;
            have_last = 1;
          end
        end
      end
    end

    // merge tree, filter and packer
    for (int r = 0; r < 8; r++) begin
      head[r] = 0;
    end
    have_key = 0;
    last_key = '0;
    records_out = 0;
    open_block.delete();
    forever begin
      best = -1;
      for (int r = 0; r < g_runs; r++) begin
        if (head[r] < m_tok[r].size()) begin
          if (best < 0 || tok_before(m_tok[r][head[r]], m_tok[best][head[best]])) begin
            best = r;
          end
        end
      end
      if (best < 0) begin
        break;
      end
      token = m_tok[best][head[best]];
      head[best]++;
      if (token[256]) begin
        close_block(open_block);
        desc_store.push_back({2'd1, 53'd0, token[74:72], token[71:64]});
        continue;
      end
      job.records_in++;
      if (have_key && token[255:128] == last_key) begin
        job.dropped++;
        continue;
      end
      last_key = token[255:128];
      have_key = 1;
      if (g_bottom && token[7:0] == 8'h00) begin
        job.dropped++;
        continue;
      end
      open_block.push_back(token[255:0]);
      records_out++;
      if (open_block.size() == 128) begin
        close_block(open_block);
      end
    end
    close_block(open_block);
    desc_store.push_back(job_end(g_tag, 1'b0, 1'b0, job.order_errors > 0, 32'(records_out)));
    job.wr_count = wr_store.size() - job.wr_first;
    job.desc_count = desc_store.size() - job.desc_first;
  endfunction

  function automatic void close_block(ref logic [255:0] open_block [$]);
    int n;
    n = open_block.size();
    if (n == 0) begin
      return;
    end
    for (int i = 0; i < n; i++) begin
      wr_store.push_back({i == 0, i == n - 1, open_block[i]});
    end
    desc_store.push_back({2'd0, open_block[0][255:192]});
    open_block.delete();
  endfunction

  // score reference
  function automatic void model_score(ref job_t job, input logic [7:0] tag, int cand, int next, logic [47:0] cand_addr, logic [47:0] next_addr);
    logic [47:0] cand_base;
    logic [47:0] next_base;
    logic [255:0] c;
    logic [255:0] f;
    int count;
    int best_count;
    int best_index;

    job.kind = JOB_SCORE;
    job.tag = tag;
    job.wr_first = wr_store.size();
    job.wr_count = 0;
    job.desc_first = desc_store.size();
    job.req_first = req_store.size();
    job.records_in = 0;
    job.dropped = 0;
    job.fetched = 0;
    job.order_errors = 0;
    cand_base = {cand_addr[47:5], 5'b0};
    next_base = {next_addr[47:5], 5'b0};
    for (int i = 0; i < cand; i++) begin
      req_store.push_back({5'd16, cand_base + 48'(32 * i)});
    end
    for (int i = 0; i < next; i++) begin
      req_store.push_back({5'd17, next_base + 48'(32 * i)});
    end
    job.req_count = req_store.size() - job.req_first;
    best_count = 1000;
    best_index = 0;
    for (int i = 0; i < cand; i++) begin
      c = mem[word_of(cand_base + 48'(32 * i))];
      count = 0;
      for (int k = 0; k < next; k++) begin
        f = mem[word_of(next_base + 48'(32 * k))];
        if (c[127:0] <= f[255:128] && f[127:0] <= c[255:128]) begin
          count++;
        end
      end
      if (count < best_count) begin
        best_count = count;
        best_index = i;
      end
    end
    job.score = {1'b1, 16'd0, 7'(best_count), 2'd0, 6'(best_index)};
    desc_store.push_back(job_end(tag, 1'b1, 1'b0, 1'b0, {17'd0, 7'(best_count), 2'd0, 6'(best_index)}));
    job.desc_count = desc_store.size() - job.desc_first;
  endfunction

  function automatic void model_malformed(ref job_t job, input logic [7:0] tag, bit score);
    job.kind = JOB_MALFORMED;
    job.tag = tag;
    job.wr_first = wr_store.size();
    job.wr_count = 0;
    job.desc_first = desc_store.size();
    job.req_first = req_store.size();
    job.req_count = 0;
    job.records_in = 0;
    job.dropped = 0;
    job.fetched = 0;
    job.order_errors = 0;
    job.score = '0;
    desc_store.push_back(job_end(tag, score, 1'b1, 1'b0, 32'd0));
    job.desc_count = 1;
  endfunction

  // a beat sequence is planned into jobs the way the intake must read it
  logic [127:0] sub_beats [$];
  logic [127:0] last_beats [$];

  function automatic void plan_beats();
    int state;
    int runs;
    int index;
    logic [127:0] beat;
    logic [7:0] tag;
    bit bottom;
    bit bad;
    job_t job;

    state = 0;
    runs = 0;
    index = 0;
    tag = '0;
    bottom = 0;
    foreach (sub_beats[i]) begin
      beat = sub_beats[i];
      if (state == 0) begin
        if (beat[127:124] == 4'd1) begin
          tag = beat[119:112];
          runs = int'(beat[123:120]);
          bottom = beat[104];
          if (runs == 0 || runs > MAX_RUNS) begin
            model_malformed(job, tag, 1'b0);
            push_job(job);
          end else begin
            state = 1;
            index = 0;
          end
        end else if (beat[127:124] == 4'd4) begin
          tag = beat[119:112];
          if (beat[110:104] == 0 || beat[110:104] > 64 || beat[102:96] > 64) begin
            model_malformed(job, tag, 1'b1);
          end else begin
            model_score(job, tag, int'(beat[110:104]), int'(beat[102:96]), beat[95:48], beat[47:0]);
          end
          push_job(job);
        end
      end else begin
        bad = beat[127:124] != ((index % 2 == 0) ? 4'd2 : 4'd3);
        bad |= int'(beat[122:120]) != index / 2;
        bad |= beat[127:124] == 4'd2 && (beat[112:104] == 0 || beat[112:104] > 256);
        if (bad) begin
          model_malformed(job, tag, 1'b0);
          push_job(job);
          state = 0;
        end else begin
          if (index % 2 == 0) begin
            g_blocks[index / 2] = int'(beat[112:104]);
            g_fence_addr[index / 2] = beat[95:48];
            g_block_addr[index / 2] = beat[47:0];
          end else begin
            g_last[index / 2] = beat[63:0];
          end
          index++;
          if (index == 2 * runs) begin
            g_runs = runs;
            g_tag = tag;
            g_bottom = bottom;
            model_merge(job);
            push_job(job);
            state = 0;
          end
        end
      end
      drv_job_q.push_back(beat);
    end
    last_beats = sub_beats;
    sub_beats.delete();
  endfunction

  function automatic void push_job(ref job_t job);
    job.serial = job_serial;
    stat_first_wr[job_serial % 256] = 0;
    stat_last_tok[job_serial % 256] = 0;
    stat_wr[job_serial % 256] = 0;
    stat_desc[job_serial % 256] = 0;
    job_serial++;
    job_q.push_back(job);
  endfunction

  // record generation
  logic [255:0] run_recs [0:7][$];
  logic [63:0] key_prefix = '0;
  logic [63:0] key_low = '0;
  int sec_count [0:7];

  function automatic logic [127:0] next_key(int same_prefix_pct);
    logic [31:0] value;
    if (tchance(same_prefix_pct)) begin
      key_low = key_low + 64'(1 + tpick(1000));
    end else begin
      key_prefix = key_prefix + 64'(1 + tpick(3));
      value = trand();
      key_low = tchance(20) ? 64'd0 : {2'b00, value[29:0], trand()};
    end
    return {key_prefix, key_low};
  endfunction

  function automatic logic [255:0] new_record(logic [127:0] key, int tomb_pct);
    logic [63:0] seq;
    logic [7:0] kind;
    seq = trand64();
    kind = tchance(tomb_pct) ? 8'h00 : 8'(1 + tpick(254));
    return {key, trand64(), 1'b1, seq[54:0], kind};
  endfunction

  function automatic void set_counts(int c0, int c1, int c2, int c3, int c4, int c5, int c6, int c7);
    sec_count[0] = c0;
    sec_count[1] = c1;
    sec_count[2] = c2;
    sec_count[3] = c3;
    sec_count[4] = c4;
    sec_count[5] = c5;
    sec_count[6] = c6;
    sec_count[7] = c7;
  endfunction

  function automatic void set_run_counts(int runs, int count, int last_count);
    for (int r = 0; r < 8; r++) begin
      sec_count[r] = (r < runs - 1) ? count : (r == runs - 1) ? last_count : 0;
    end
  endfunction

  function automatic void begin_build(int runs, bit bottom);
    logic [31:0] value;
    g_runs = runs;
    g_bottom = bottom;
    g_tag = 8'(trand());
    value = trand();
    addr_high = 27'(value);
    for (int r = 0; r < 8; r++) begin
      run_recs[r].delete();
    end
    value = trand();
    key_prefix = {4'd0, value[27:0], trand()};
    key_low = '0;
  endfunction

  function automatic void make_section(int same_prefix_pct, int dup_pct, int version_pct, int tomb_pct, int tie_pct);
    int left [0:7];
    int total;
    int pick;
    int run;
    int other;
    logic [127:0] key;
    logic [255:0] rec;
    logic [255:0] older;
    logic [255:0] dup;

    total = 0;
    for (int r = 0; r < 8; r++) begin
      left[r] = sec_count[r];
      total += left[r];
    end
    key_prefix = key_prefix + 64'(20 + tpick(50));
    while (total > 0) begin
      pick = tpick(total);
      run = 0;
      while (pick >= left[run]) begin
        pick -= left[run];
        run++;
      end
      left[run]--;
      total--;
      key = next_key(same_prefix_pct);
      rec = new_record(key, tomb_pct);
      run_recs[run].push_back(rec);
      if (tchance(version_pct)) begin
        older = new_record(key, tomb_pct);
        older[63:8] = rec[63:8] - 56'(1 + tpick(100));
        run_recs[run].push_back(older);
      end
      if (g_runs > 1 && tchance(dup_pct)) begin
        other = tpick(g_runs - 1);
        if (other >= run) begin
          other++;
        end
        dup = new_record(key, tomb_pct);
        if (tchance(tie_pct)) begin
          dup[63:0] = rec[63:0];
        end
        run_recs[other].push_back(dup);
      end
    end
  endfunction

  // packs each selected run into blocks, with short blocks and out-of-order copies
  function automatic void place_runs(int mask, int short_pct, int order_pct);
    logic [255:0] recs [$];
    logic [255:0] slots [$];
    logic [255:0] bad;
    logic [255:0] word;
    logic [47:0] addr;
    int blocks;
    int fill;
    int index;

    for (int r = 0; r < g_runs; r++) begin
      if (!mask[r]) begin
        continue;
      end
      if (run_recs[r].size() == 0) begin
        run_recs[r].push_back(new_record(next_key(0), 0));
      end
      recs.delete();
      for (int i = 0; i < run_recs[r].size(); i++) begin
        if (i > 0 && tchance(order_pct)) begin
          bad = recs[$];
          if (tchance(50) && bad[63:8] != '1) begin
            bad[63:8] = bad[63:8] + 56'd1;
          end
          recs.push_back(bad);
        end
        recs.push_back(run_recs[r][i]);
      end
      slots.delete();
      index = 0;
      while (index < recs.size()) begin
        fill = tchance(short_pct) ? 1 + tpick(127) : 128;
        for (int s = 0; s < 128; s++) begin
          if (s < fill && index < recs.size()) begin
            slots.push_back(recs[index]);
            index++;
          end else begin
            slots.push_back('1);
          end
        end
      end
      blocks = slots.size() / 128;
      if (blocks > 256) begin
        fail("bench built a run of more than 256 blocks");
      end
      addr = alloc_words(blocks * 128, 128);
      foreach (slots[i]) begin
        mem[word_of(addr) + i] = slots[i];
      end
      g_block_addr[r] = addr;
      g_blocks[r] = blocks;
      g_last[r] = recs[$][255:192];
      g_fence_addr[r] = alloc_words((blocks + 3) / 4, 1);
      for (int k = 0; k < (blocks + 3) / 4; k++) begin
        word = {trand64(), trand64(), trand64(), trand64()};
        for (int n = 0; n < 4; n++) begin
          if (4 * k + n < blocks) begin
            word[64 * n +: 64] = slots[(4 * k + n) * 128][255:192];
          end
        end
        mem[word_of(g_fence_addr[r]) + k] = word;
      end
    end
  endfunction

  function automatic void queue_merge(bit junk);
    logic [127:0] beat;
    sub_beats.push_back(junk ? add_junk(beat_merge_header(g_runs, g_tag, g_bottom)) : beat_merge_header(g_runs, g_tag, g_bottom));
    for (int r = 0; r < g_runs; r++) begin
      beat = beat_run_address(r, g_blocks[r], g_fence_addr[r], g_block_addr[r]);
      sub_beats.push_back(junk ? add_junk(beat) : beat);
      beat = beat_run_last(r, g_last[r]);
      sub_beats.push_back(junk ? add_junk(beat) : beat);
    end
    plan_beats();
  endfunction

  // builds a random merge job of the given shape
  function automatic void make_random_merge(int runs, bit bottom, int records, int short_pct, int order_pct, int dup_pct);
    int sections;
    int spread;
    begin_build(runs, bottom);
    sections = 1 + tpick(4);
    for (int s = 0; s < sections; s++) begin
      for (int r = 0; r < 8; r++) begin
        spread = (r < runs && (tchance(60) || s == r % sections)) ? tpick(2 * records / (runs * sections) + 2) : 0;
        sec_count[r] = spread;
      end
      make_section(30, dup_pct, dup_pct / 2, bottom ? 20 : 5, 30);
    end
    place_runs(8'hFF, short_pct, order_pct);
  endfunction

  // adjacent records in merge order differ in one random 16-bit group of key and bits 63:0
  function automatic void make_compare_merge(int runs, int records);
    logic [191:0] order;
    logic [191:0] step;
    logic [255:0] rec;
    logic [31:0] value;
    int run;
    begin_build(runs, 0);
    order = {trand64(), trand64(), trand64()} >> 4;
    order[7:0] = 8'h80;
    for (int i = 0; i < records; i++) begin
      value = trand();
      step = 192'd1 << (8 + int'(value[7:0]) % 184);
      order = order + step;
      order[7:0] = 8'h80;
      rec = {order[191:64], trand64(), ~order[63:8], 8'h7F};
      run = (i < runs) ? i : tpick(runs);
      run_recs[run].push_back(rec);
    end
    place_runs(8'hFF, 10, 0);
  endfunction

  // each cluster puts records that differ only in one or two random nibbles
  // of key and bits 63:0 into two runs, mostly the two inputs of one node,
  // so that the newer of two versions leaves whichever run holds it
  function automatic void make_nibble_merge(int runs, int clusters);
    logic [191:0] base;
    logic [191:0] order;
    logic [15:0] top;
    int high;
    int low;
    int first;
    int second;
    int bit_high;
    int bit_low;
    logic [31:0] value;
    logic [3:0] nibble [0:3];
    begin_build(runs, 0);
    top = 16'(tpick(4096));
    for (int c = 0; c < clusters; c++) begin
      base = {top + 16'(c), trand64(), trand64(), 48'(trand64())};
      base[7:0] = 8'h80;
      high = 2 + tpick(42);
      low = (high > 2 && tchance(50)) ? 2 + tpick(high - 2) : high;
      if (tchance(50)) begin
        first = 2 * tpick(runs / 2);
        second = first + 1;
      end else begin
        first = tpick(runs);
        second = (first + 1 + tpick(runs - 1)) % runs;
      end
      for (int n = 0; n < 2; n++) begin
        value = trand();
        nibble[n] = value[3:0];
        nibble[n + 2] = value[7:4];
        if (value[8]) begin
          // the two nibbles differ in a higher and a lower bit in opposite directions
          bit_high = 1 + tpick(3);
          bit_low = tpick(bit_high);
          nibble[n][bit_high] = value[9];
          nibble[n + 2][bit_high] = !value[9];
          nibble[n][bit_low] = !value[9];
          nibble[n + 2][bit_low] = value[9];
        end
      end
      order = base;
      order[4 * high +: 4] = nibble[0];
      order[4 * low +: 4] = nibble[1];
      run_recs[first].push_back({order[191:64], trand64(), ~order[63:0]});
      order = base;
      order[4 * high +: 4] = nibble[2];
      order[4 * low +: 4] = nibble[3];
      run_recs[second].push_back({order[191:64], trand64(), ~order[63:0]});
    end
    place_runs(8'hFF, 0, 0);
  endfunction

  // one run spans the job and every other run sits on an island inside it
  function automatic void make_island_merge(int runs, int long_run, int short_pct, int pattern);
    logic [31:0] value;
    begin_build(runs, 0);
    value = trand();
    key_prefix = (pattern == 0 ? 64'h0AAAAAAAAAAA0000 : 64'h0555555555550000) | 64'(value[15:0]);
    for (int r = 0; r < runs; r++) begin
      if (r == long_run) begin
        continue;
      end
      for (int s = 0; s < 8; s++) begin
        sec_count[s] = (s == long_run) ? 200 + tpick(300) : 0;
      end
      make_section(10, 0, 0, 0, 0);
      sec_count[r] = 50 + tpick(150);
      sec_count[long_run] = 20 + tpick(100);
      make_section(10, 0, 0, 0, 0);
    end
    for (int s = 0; s < 8; s++) begin
      sec_count[s] = (s == long_run) ? 300 : 0;
    end
    make_section(10, 0, 0, 0, 0);
    place_runs(8'hFF, short_pct, 0);
  endfunction

  // one run holds the last keys, so its buffer fills while the others merge
  function automatic void make_late_merge(int runs, int late_run);
    begin_build(runs, 1);
    for (int s = 0; s < 8; s++) begin
      sec_count[s] = (s < runs && s != late_run) ? 250 : 0;
    end
    make_section(30, 10, 10, 10, 20);
    for (int s = 0; s < 8; s++) begin
      sec_count[s] = (s == late_run) ? 1200 : 0;
    end
    make_section(30, 0, 10, 10, 0);
    place_runs(8'hFF, 0, 0);
  endfunction

  // every other run is one island of full blocks in a gap between two blocks of the long run
  function automatic void make_island_rate_merge(int runs, int long_run, int most_blocks);
    begin_build(runs, 0);
    for (int r = 0; r <= runs; r++) begin
      if (r == long_run) begin
        continue;
      end
      for (int s = 0; s < 8; s++) begin
        sec_count[s] = (s == long_run) ? 128 * (1 + tpick(most_blocks)) : 0;
      end
      make_section(10, 0, 0, 0, 0);
      if (r == runs) begin
        break;
      end
      for (int s = 0; s < 8; s++) begin
        sec_count[s] = (s == r) ? 128 * (1 + tpick(2)) : 0;
      end
      make_section(10, 0, 0, 0, 0);
    end
    place_runs(8'hFF, 0, 0);
  endfunction

  // run 0 opens with a block of the job's lowest keys, which passes, and
  // every other block is full and fetched
  function automatic void make_passed_start_merge(int runs, int first_blocks, int other_blocks);
    begin_build(runs, 0);
    set_counts(128, 0, 0, 0, 0, 0, 0, 0);
    make_section(25, 0, 0, 0, 0);

    // the fence of run 0's next block stays below the other runs' ranges
    set_counts(1, 0, 0, 0, 0, 0, 0, 0);
    make_section(25, 0, 0, 0, 0);

    for (int r = 0; r < 8; r++) begin
      sec_count[r] = (r == 0) ? 128 * first_blocks - 1 : (r < runs) ? 128 * other_blocks : 0;
    end
    make_section(25, 0, 0, 0, 0);
    place_runs(8'hFF, 0, 0);
  endfunction

  // one run of the most blocks a job allows, one record and pads in each
  function automatic void make_long_run(int blocks);
    logic [255:0] word;
    logic [255:0] rec;
    logic [47:0] addr;
    begin_build(1, 0);
    addr = alloc_words(blocks * 128, 128);
    g_fence_addr[0] = alloc_words((blocks + 3) / 4, 1);
    for (int j = 0; j < blocks; j++) begin
      rec = new_record(next_key(0), 5);
      mem[word_of(addr) + 128 * j] = rec;
      for (int s = 1; s < 128; s++) begin
        mem[word_of(addr) + 128 * j + s] = '1;
      end
      word = mem[word_of(g_fence_addr[0]) + j / 4];
      word[64 * (j % 4) +: 64] = rec[255:192];
      mem[word_of(g_fence_addr[0]) + j / 4] = word;
      g_last[0] = rec[255:192];
    end
    g_block_addr[0] = addr;
    g_blocks[0] = blocks;
  endfunction

  // a run made from captured output blocks and the passed blocks they name
  logic [47:0] prev_fence_addr [0:7];
  logic [47:0] prev_block_addr [0:7];

  function automatic void save_job_addresses();
    for (int r = 0; r < 8; r++) begin
      prev_fence_addr[r] = g_fence_addr[r];
      prev_block_addr[r] = g_block_addr[r];
    end
  endfunction

  function automatic logic [63:0] fence_at(logic [47:0] fence_addr, int block);
    logic [255:0] word;
    word = mem[word_of({fence_addr[47:5], 5'b0} + 48'(32 * (block / 4)))];
    return word[64 * (block % 4) +: 64];
  endfunction

  function automatic void make_run_from_capture(int run);
    logic [47:0] addr;
    logic [63:0] fences [$];
    logic [255:0] slots [$];
    logic [255:0] word;
    logic [255:0] last;
    int blocks;
    int beat;
    int src;
    int n;

    beat = 0;
    foreach (cap_desc[i]) begin
      if (cap_desc[i][65:64] == 2'd0) begin
        n = 0;
        while (beat < cap_wr.size()) begin
          slots.push_back(cap_wr[beat][255:0]);
          last = cap_wr[beat][255:0];
          n++;
          beat++;
          if (cap_wr[beat - 1][256]) begin
            break;
          end
        end
        while (n < 128) begin
          slots.push_back('1);
          n++;
        end
        fences.push_back(cap_desc[i][63:0]);
      end else if (cap_desc[i][65:64] == 2'd1) begin
        src = word_of({prev_block_addr[cap_desc[i][10:8]][47:5], 5'b0}) + int'(cap_desc[i][7:0]) * 128;
        for (int s = 0; s < 128; s++) begin
          slots.push_back(mem[src + s]);
          if (!(&mem[src + s])) begin
            last = mem[src + s];
          end
        end
        fences.push_back(fence_at(prev_fence_addr[cap_desc[i][10:8]], int'(cap_desc[i][7:0])));
      end
    end
    blocks = slots.size() / 128;
    addr = alloc_words(blocks * 128, 128);
    foreach (slots[i]) begin
      mem[word_of(addr) + i] = slots[i];
    end
    g_block_addr[run] = addr;
    g_blocks[run] = blocks;
    g_last[run] = last[255:192];
    g_fence_addr[run] = alloc_words((blocks + 3) / 4, 1);
    for (int k = 0; k < (blocks + 3) / 4; k++) begin
      word = '1;
      for (int m = 0; m < 4; m++) begin
        if (4 * k + m < blocks) begin
          word[64 * m +: 64] = fences[4 * k + m];
        end
      end
      mem[word_of(g_fence_addr[run]) + k] = word;
    end
  endfunction

  // score tables
  function automatic void queue_score(int cand, int next, int mode, bit junk);
    logic [47:0] cand_addr;
    logic [47:0] next_addr;
    logic [127:0] lo;
    logic [127:0] hi;
    logic [127:0] base;
    logic [127:0] beat;
    logic [7:0] tag;
    int span;

    tag = 8'(trand());
    cand_addr = alloc_words(64, 1);
    next_addr = alloc_words(64, 1);
    base = {trand64(), trand64()} >> 2;
    span = (mode == 1) ? 40 : 400;
    for (int i = 0; i < 64; i++) begin
      lo = base + 128'(tpick(span));
      hi = lo + 128'(tpick(span / 4));
      case (mode)
        2: begin
          lo = base;
          hi = base + 128'd1000;
        end
        3: begin
          lo = base + 128'(2000 + 10 * i);
          hi = lo + 128'd5;
        end
        default: ;
      endcase
      mem[word_of(cand_addr) + i] = {hi, lo};
      lo = base + 128'(tpick(span));
      hi = lo + 128'(tpick(span / 8));
      case (mode)
        2: begin
          lo = base + 128'(tpick(1000));
          hi = lo;
        end
        3: begin
          lo = base + 128'(10 * i);
          hi = lo + 128'd5;
        end
        default: ;
      endcase
      mem[word_of(next_addr) + i] = {hi, lo};
    end
    if (mode == 4) begin
      // edges of one candidate meet next-level files exactly at their ends
      mem[word_of(cand_addr)] = {base + 128'd100, base + 128'd50};
      mem[word_of(next_addr)] = {base + 128'd50, base + 128'd10};
      mem[word_of(next_addr) + 1] = {base + 128'd200, base + 128'd100};
    end
    beat = beat_score_header(tag, cand, next, cand_addr, next_addr);
    sub_beats.push_back(junk ? add_junk(beat) : beat);
    plan_beats();
  endfunction

  // reset tracking, run at every edge
  function automatic void core_flush();
    exp_wr.delete();
    exp_wr_job.delete();
    exp_desc.delete();
    exp_desc_job.delete();
    for (int s = 0; s < 32; s++) begin
      exp_beat[s].delete();
      outstanding[s] = 0;
    end
    exp_desc.push_back({2'd3, 64'd0});
    exp_desc_job.push_back(-1);
    drv_job_q.delete();
    job_offer = 0;
    job_q.delete();
    intake_state = 0;
    in_flight = 0;
    epoch_fixed = 0;
    req_due = 0;
    tag_known = 0;
    for (int i = 4; i <= 14; i++) begin
      cnt[i] = 0;
    end
    cnt_uncertain = 0;
    dram_generation++;
  endfunction

  function automatic void reg_flush();
    ctrl_enable = 1;
    ev_exp = '0;
    ev_dc = '0;
    score_exp = '0;
    score_dc = 0;
  endfunction

  function automatic void event_set(logic [4:0] bits);
    if (reg_low > 0 || reg_since < 8) begin
      ev_dc |= bits;
    end else begin
      ev_exp |= bits;
    end
  endfunction

  function automatic void track_resets();
    if (!core_rst_n && !reg_rst_n) begin
      both_low++;
      if (both_low > both_max) begin
        both_max = both_low;
      end
      phase_skip = 6;
    end else begin
      both_low = 0;
      if (phase_skip > 0) begin
        phase_skip--;
      end
    end
    if (!core_rst_n) begin
      core_low++;
      core_since = 0;
      if (core_low == 4) begin
        if (trace) begin
          $display("%0d core reset", cycle);
        end
        core_flush();
      end
    end else begin
      if (core_low > 0) begin
        if (both_max >= 8) begin
          epoch_lo = 0;
          epoch_span = 0;
        end else begin
          epoch_lo = (epoch_lo + 1) % 8;
        end
        both_max = 0;
      end
      core_low = 0;
      core_since++;
    end
    if (!reg_rst_n) begin
      reg_low++;
      reg_since = 0;
      ctrl_enable = 1;
      if (reg_low == 4) begin
        reg_flush();
      end
    end else begin
      reg_low = 0;
      reg_since++;
    end
    if (!powered && core_rst_n && reg_rst_n) begin
      powered = 1;
    end
  endfunction

  // checks that hold in every cycle
  task automatic check_ports();
    if (phase_skip == 0) begin
      if (phase_known && axi_phase === phase_prev) begin
        fail($sformatf("axi_phase stayed %b for two cycles", axi_phase));
      end
      phase_known = 1;
    end else begin
      phase_known = 0;
    end
    phase_prev = axi_phase;

    if (core_low >= 4) begin
      if (job_ready !== 1'b0 || rd_ret_ready !== 1'b0) begin
        fail("job_ready or rd_ret_ready high during a core reset");
      end
      if (rd_req_valid !== 1'b0 || wr_valid !== 1'b0 || desc_valid !== 1'b0) begin
        fail("a valid output high during a core reset");
      end
    end
    if (reg_low >= 7) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
        fail("an AXI ready high during a register reset");
      end
      if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
        fail("an AXI response valid during a register reset");
      end
    end
    if (core_since >= 3) begin
      if ($isunknown({job_ready, rd_req_valid, rd_ret_ready, wr_valid, desc_valid, axi_phase})) begin
        fail("a control output is unknown after reset");
      end
      if (rd_req_valid === 1'b1 && $isunknown(rd_req_data)) begin
        fail("rd_req_data unknown while valid");
      end
      if (wr_valid === 1'b1 && $isunknown({wr_first, wr_last, wr_data})) begin
        fail("write beat unknown while valid");
      end
      if (desc_valid === 1'b1 && $isunknown({desc_kind, desc_data})) begin
        fail("descriptor unknown while valid");
      end
    end
    if (reg_since >= 8 && core_since >= 3) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
        fail("an AXI control output is unknown after reset");
      end
    end
    if (core_since > 0 && core_since <= DRAIN && rd_req_valid === 1'b1) begin
      fail($sformatf("read request %h inside the drain window (%0d cycles after reset)", rd_req_data, core_since));
    end
  endtask

  // job queue
  function automatic void job_started();
    job_t job;
    in_flight = 1;
    intake_state = 0;
    if (job_q.size() == 0) begin
      fail("a job started that the bench did not send");
      return;
    end
    job = job_q.pop_front();
    job_run = job;
    for (int i = 0; i < job.wr_count; i++) begin
      exp_wr.push_back(wr_store[job.wr_first + i]);
      exp_wr_job.push_back(job.serial);
    end
    for (int i = 0; i < job.desc_count; i++) begin
      exp_desc.push_back(desc_store[job.desc_first + i]);
      exp_desc_job.push_back(job.serial);
    end
    for (int i = 0; i < job.req_count; i++) begin
      exp_beat[req_store[job.req_first + i][52:48]].push_back(req_store[job.req_first + i][47:0]);
    end
    if (job.kind == JOB_MALFORMED) begin
      cnt[13]++;
      event_set(EV_MALFORMED);
      epoch_span++;
    end else begin
      epoch_lo = (epoch_lo + 1) % 8;
      epoch_fixed = 0;
      req_due = ((core_since > DRAIN) ? cycle : cycle + DRAIN + 1 - core_since) + REQUEST_WAIT;
    end
    stat_first_wr[job.serial % 256] = 0;
    stat_last_tok[job.serial % 256] = 0;
    stat_wr[job.serial % 256] = 0;
    stat_desc[job.serial % 256] = 0;
  endfunction

  function automatic void intake_beat(logic [127:0] beat);
    logic [3:0] kind;
    bit bad;
    kind = beat[127:124];
    if (intake_state == 0) begin
      if (kind == 4'd1 || kind == 4'd4) begin
        last_tag = beat[119:112];
        tag_known = 1;
      end
      if (kind == 4'd1) begin
        intake_runs = int'(beat[123:120]);
        if (intake_runs == 0 || intake_runs > MAX_RUNS) begin
          job_started();
        end else begin
          intake_state = 1;
          intake_index = 0;
        end
      end else if (kind == 4'd4) begin
        job_started();
      end else begin
        cnt[13]++;
        ev_dc |= EV_MALFORMED;
      end
    end else begin
      bad = kind != ((intake_index % 2 == 0) ? 4'd2 : 4'd3);
      bad |= int'(beat[122:120]) != intake_index / 2;
      bad |= kind == 4'd2 && (beat[112:104] == 0 || beat[112:104] > 256);
      intake_index++;
      if (bad || intake_index == 2 * intake_runs) begin
        job_started();
      end
    end
  endfunction

  task automatic agent_job();
    if (core_low == 0 && job_ready === 1'b1) begin
      if (in_flight) begin
        fail("job_ready high while a job runs");
      end
      if (!ctrl_enable && intake_state == 0 && cycle > ctrl_settle) begin
        fail("job_ready high between jobs while JOB_ENABLE is 0");
      end
    end
    if (job_taken && job_ready === 1'b1 && core_low == 0) begin
      fail("job_ready high in the cycle after a beat was taken");
    end
    job_taken = job_valid === 1'b1 && job_ready === 1'b1;
    if (job_valid === 1'b1 && job_ready === 1'b1) begin
      if (trace) begin
        $display("%0d job beat %h", cycle, job_data);
      end
      if (drv_job_q.size() > 0) begin
        intake_beat(drv_job_q.pop_front());
      end
      job_offer = 0;
    end
    if (!job_offer && drv_job_q.size() > 0 && !achance(job_gap_pct)) begin
      job_offer = 1;
    end
    job_valid <= job_offer;
    job_data <= job_offer ? drv_job_q[0] : {arand(), arand(), arand(), arand()};
  endtask

  // read requests and the buffer behind them
  function automatic bit stream_exists(int stream);
    return stream < MAX_RUNS || (stream >= 8 && stream < 8 + MAX_RUNS) || stream == 16 || stream == 17;
  endfunction

  function automatic void dram_accept(logic [63:0] request);
    logic [2:0] epoch;
    logic [4:0] stream;
    logic [47:0] addr;
    int beats;
    int ready;
    beat_t beat;

    epoch = request[63:61];
    stream = request[60:56];
    beats = int'(request[55:52]) + 1;
    addr = request[47:0];
    if (request[51:48] != 4'd0 || addr[4:0] != 5'd0) begin
      fail($sformatf("read request %h has nonzero bits 51:48 or 4:0", request));
    end
    if (!stream_exists(int'(stream))) begin
      fail($sformatf("read request %h names stream %0d", request, stream));
      return;
    end
    if (stream < 8 && beats != 8) begin
      fail($sformatf("block read %h is not 8 beats", request));
    end
    if (stream >= 8 && stream < 16 && beats != 1) begin
      fail($sformatf("fence read %h is not one beat", request));
    end
    if (!epoch_fixed) begin
      if ((int'(epoch) - epoch_lo + 8) % 8 > epoch_span) begin
        fail($sformatf("read request %h has epoch %0d, expected %0d (up to %0d more)", request, epoch, epoch_lo, epoch_span));
      end
      epoch_lo = int'(epoch);
      epoch_span = 0;
      epoch_fixed = 1;
    end else if (int'(epoch) != epoch_lo) begin
      fail($sformatf("read request %h has epoch %0d inside a job of epoch %0d", request, epoch, epoch_lo));
    end
    for (int b = 0; b < beats; b++) begin
      if (exp_beat[stream].size() == 0) begin
        fail($sformatf("read request %h asks for beat %0d that the job does not need", request, b));
        break;
      end
      if (exp_beat[stream][0] != addr + 48'(32 * b)) begin
        fail($sformatf("read request %h beat %0d: expected address %h", request, b, exp_beat[stream][0]));
      end
      void'(exp_beat[stream].pop_front());
    end

    ready = cycle + ret_latency + ((ret_jitter > 0) ? int'(arand() % (ret_jitter + 1)) : 0);
    for (int b = 0; b < beats; b++) begin
      beat.ready = ready + b;
      beat.seq = ret_seq++;
      beat.generation = dram_generation;
      beat.tag = {epoch, stream};
      beat.data = mem[word_of(addr + 48'(32 * b))];
      ret_q[stream].push_back(beat);
    end
    outstanding[stream] += beats;
    if (extra_after_last[stream] > 0 && exp_beat[stream].size() == 0) begin
      for (int e = 0; e < extra_after_last[stream]; e++) begin
        beat.ready = ready + beats + e;
        beat.seq = ret_seq++;
        beat.data = {arand(), arand(), arand(), arand(), arand(), arand(), arand(), arand()};
        ret_q[stream].push_back(beat);
      end
      extra_after_last[stream] = 0;
    end
  endfunction

  task automatic agent_request();
    if (rd_req_valid === 1'b1) begin
      req_due = 0;
    end else if (req_due != 0 && cycle > req_due) begin
      fail($sformatf("no read request %0d cycles after the job was taken or the drain window ended", REQUEST_WAIT));
      req_due = 0;
    end
    if (req_prev_valid && !req_prev_ready && core_low == 0 && core_since > 4) begin
      if (rd_req_valid !== 1'b1 || rd_req_data !== req_prev_data) begin
        fail($sformatf("read request %h dropped or changed before it was accepted", req_prev_data));
      end
    end
    req_prev_valid = rd_req_valid === 1'b1;
    req_prev_ready = rd_req_ready === 1'b1;
    req_prev_data = rd_req_data;
    if (rd_req_valid === 1'b1 && rd_req_ready === 1'b1) begin
      if (trace) begin
        $display("%0d read request %h", cycle, rd_req_data);
      end
      // requests leave at most one every second cycle, whatever the ready did before
      if (cycle == req_last_taken + 1 && core_low == 0) begin
        fail($sformatf("read request %h accepted at the edge after the one before it", rd_req_data));
      end
      req_last_taken = cycle;
      if (req_wait >= 4) begin
        req_held++;
      end
      // req_hold > 0: after every fourth record-block request taken, ready
      // is low for req_hold cycles, and high again until the next such request
      if (req_hold > 0 && rd_req_data[60:56] < 5'(MAX_RUNS)) begin
        if (req_block_taken % 4 == 0) begin
          req_hold_left = req_hold;
        end
        req_block_taken++;
      end
      dram_accept(rd_req_data);
    end
    req_wait = (rd_req_valid === 1'b1 && rd_req_ready !== 1'b1) ? req_wait + 1 : 0;
    if (req_hold_left > 0) begin
      req_hold_left--;
      rd_req_ready <= 1'b0;
    end else begin
      rd_req_ready <= achance(req_ready_pct);
    end
  endtask

  function automatic void classify_return(beat_t beat);
    int stream;
    stream = int'(beat.tag[4:0]);
    if (core_since <= DRAIN + 8 || epoch_span != 0) begin
      cnt_uncertain++;
      ev_dc |= EV_STALE | EV_EXCESS;
    end else if (int'(beat.tag[7:5]) != epoch_lo) begin
      cnt[11]++;
      event_set(EV_STALE);
    end else if (!stream_exists(stream) || outstanding[stream] == 0) begin
      cnt[12]++;
      event_set(EV_EXCESS);
    end else begin
      outstanding[stream]--;
    end
  endfunction

  task automatic agent_return();
    int best;
    int eligible;
    if (core_since == DRAIN + 8) begin
      for (int s = 0; s < 32; s++) begin
        for (int i = 0; i < ret_q[s].size(); i++) begin
          if (ret_q[s][i].generation != dram_generation) begin
            fail($sformatf("return beat of tag %h from before the reset still not taken after the drain window", ret_q[s][i].tag));
            break;
          end
        end
      end
    end
    if (ret_offer && rd_ret_ready === 1'b1) begin
      classify_return(ret_q[ret_stream].pop_front());
      ret_offer = 0;
    end
    if (!ret_offer && !ret_freeze && !achance(ret_bubble_pct)) begin
      best = -1;
      eligible = 0;
      for (int s = 0; s < 32; s++) begin
        if (ret_q[s].size() > 0 && ret_q[s][0].ready <= cycle) begin
          eligible++;
          if (ret_interleave) begin
            if (int'(arand() % eligible) == 0) begin
              best = s;
            end
          end else if (best < 0 || ret_q[s][0].seq < ret_q[best][0].seq) begin
            best = s;
          end
        end
      end
      if (best >= 0) begin
        ret_offer = 1;
        ret_stream = best;
      end
    end
    rd_ret_valid <= ret_offer;
    if (ret_offer) begin
      rd_ret_data <= ret_q[ret_stream][0].data;
      rd_ret_tag <= ret_q[ret_stream][0].tag;
    end
  endtask

  // write stream
  task automatic agent_write();
    logic [257:0] got;
    int job;
    got = {wr_first, wr_last, wr_data};
    if (wr_prev_valid && !wr_prev_ready && core_low == 0 && core_since > 4) begin
      if (wr_valid !== 1'b1 || got !== wr_prev_data) begin
        fail("write beat dropped or changed before it was accepted");
      end
    end
    wr_prev_valid = wr_valid === 1'b1;
    wr_prev_ready = wr_ready === 1'b1;
    wr_prev_data = got;
    if (wr_valid === 1'b1 && wr_ready === 1'b1) begin
      if (exp_wr.size() == 0) begin
        fail($sformatf("unexpected write beat first %b last %b data %h", wr_first, wr_last, wr_data));
      end else begin
        if (got !== exp_wr[0]) begin
          fail($sformatf("write beat mismatch: first %b last %b data %h, expected first %b last %b data %h", got[257], got[256], got[255:0], exp_wr[0][257], exp_wr[0][256], exp_wr[0][255:0]));
        end
        job = exp_wr_job[0] % 256;
        if (stat_first_wr[job] == 0) begin
          stat_first_wr[job] = cycle;
        end
        stat_last_tok[job] = cycle;
        stat_wr[job]++;
        void'(exp_wr.pop_front());
        void'(exp_wr_job.pop_front());
      end
      cnt[6]++;
      cap_wr.push_back(got);
      wr_cycles.push_back(cycle);
    end
    wr_ready <= !wr_hold && achance(wr_ready_pct);
  endtask

  // descriptors
  task automatic agent_desc();
    logic [65:0] got;
    logic [65:0] expected;
    int job;
    got = {desc_kind, desc_data};
    if (desc_prev_valid && !desc_prev_ready && core_low == 0 && core_since > 4) begin
      if (desc_valid !== 1'b1 || got !== desc_prev_data) begin
        fail("descriptor dropped or changed before it was accepted");
      end
    end
    desc_prev_valid = desc_valid === 1'b1;
    desc_prev_ready = desc_ready === 1'b1;
    desc_prev_data = got;
    if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
      if (trace) begin
        $display("%0d descriptor %0d %h", cycle, desc_kind, desc_data);
      end
      if (exp_desc.size() == 0) begin
        fail($sformatf("unexpected descriptor kind %0d data %h", desc_kind, desc_data));
      end else begin
        expected = exp_desc.pop_front();
        job = exp_desc_job.pop_front();
        if (got !== expected) begin
          fail($sformatf("descriptor mismatch: kind %0d data %h, expected kind %0d data %h", got[65:64], got[63:0], expected[65:64], expected[63:0]));
        end
        if (job >= 0) begin
          stat_desc[job % 256]++;
        end
        case (expected[65:64])
          2'd0: cnt[10]++;
          2'd1: begin
            cnt[8]++;
            pass_cycle.push_back(cycle);
            pass_job.push_back(job);
            if (cycle > stat_last_tok[job % 256]) begin
              stat_last_tok[job % 256] = cycle;
            end
          end
          2'd2: job_ended();
          default: ;
        endcase
      end
      cap_desc.push_back(got);
    end
    desc_ready <= !desc_hold && !(desc_hold_end && exp_desc.size() > 0 && exp_desc[0][65:64] == 2'd2) && achance(desc_ready_pct);
  endtask

  function automatic void job_ended();
    in_flight = 0;
    job_end_cycle = cycle;
    cnt[4]++;
    cnt[5] += job_run.records_in;
    cnt[7] += job_run.dropped;
    cnt[9] += job_run.fetched;
    cnt[14] += job_run.order_errors;
    event_set(EV_DONE);
    if (job_run.order_errors > 0) begin
      event_set(EV_ORDER);
    end
    if (job_run.kind == JOB_SCORE) begin
      if (reg_low > 0 || reg_since < 8) begin
        score_dc = 1;
      end else begin
        score_exp = job_run.score;
        score_dc = 0;
      end
    end
    for (int s = 0; s < 18; s++) begin
      if (exp_beat[s].size() != 0) begin
        fail($sformatf("job ended with %0d beats of stream %0d never requested, next %h", exp_beat[s].size(), s, exp_beat[s][0]));
      end
    end
  endfunction

  // register master, acting only at reg_clk edges
  task automatic agent_axi();
    axi_result_t result;
    if (reg_low > 0) begin
      if (wr_active) begin
        result = '{aborted: 1'b1, resp: 2'd0, data: 32'd0};
        axi_wr_results.push_back(result);
        wr_active = 0;
      end
      if (rd_active) begin
        result = '{aborted: 1'b1, resp: 2'd0, data: 32'd0};
        axi_rd_results.push_back(result);
        rd_active = 0;
      end
      aw_offered = 0;
      w_offered = 0;
      ar_offered = 0;
      b_prev_valid = 0;
      r_prev_valid = 0;
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
      return;
    end

    // write
    if (wr_active && aw_done && aw_cycle < cycle && axi_awready !== 1'b0) begin
      fail("axi_awready high after the write address was taken and before the response");
    end
    if (wr_active && w_done && w_cycle < cycle && axi_wready !== 1'b0) begin
      fail("axi_wready high after the write data was taken and before the response");
    end
    if (b_prev_valid && !b_prev_ready && (axi_bvalid !== 1'b1 || axi_bresp !== b_prev_resp)) begin
      fail("write response dropped or changed before it was accepted");
    end
    b_prev_valid = axi_bvalid === 1'b1;
    b_prev_ready = axi_bready === 1'b1;
    b_prev_resp = axi_bresp;
    if (aw_offered && axi_awready === 1'b1) begin
      aw_offered = 0;
      aw_done = 1;
      aw_cycle = cycle;
    end
    if (w_offered && axi_wready === 1'b1) begin
      w_offered = 0;
      w_done = 1;
      w_cycle = cycle;
    end
    if (aw_done && w_done && write_taken_cycle == 0) begin
      write_taken_cycle = cycle;
    end
    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
      if (trace) begin
        $display("%0d register write %h data %h strobes %h response %0d", cycle, axi_wr_cur.addr, axi_wr_cur.data, axi_wr_cur.strb, axi_bresp);
      end
      if (!wr_active || !aw_done || !w_done) begin
        fail("write response without a write");
      end else begin
        result = '{aborted: 1'b0, resp: axi_bresp, data: 32'd0};
        axi_wr_results.push_back(result);
        wr_active = 0;
      end
    end
    if (!wr_active && axi_wr_q.size() > 0) begin
      axi_wr_cur = axi_wr_q.pop_front();
      wr_active = 1;
      aw_done = 0;
      w_done = 0;
      write_taken_cycle = 0;
      aw_wait = axi_wr_cur.aw_delay;
      w_wait = axi_wr_cur.w_delay;
    end
    if (wr_active && !aw_done && !aw_offered) begin
      if (aw_wait == 0) begin
        aw_offered = 1;
      end else begin
        aw_wait--;
      end
    end
    if (wr_active && !w_done && !w_offered) begin
      if (w_wait == 0) begin
        w_offered = 1;
      end else begin
        w_wait--;
      end
    end
    axi_awvalid <= aw_offered;
    axi_awaddr <= aw_offered ? axi_wr_cur.addr : 12'(arand());
    axi_wvalid <= w_offered;
    axi_wdata <= w_offered ? axi_wr_cur.data : arand();
    axi_wstrb <= w_offered ? axi_wr_cur.strb : 4'(arand());
    axi_bready <= achance(b_ready_pct);

    // read
    if (rd_active && ar_done && ar_cycle < cycle && axi_arready !== 1'b0) begin
      fail("axi_arready high while a read waits for its data");
    end
    if (r_prev_valid && !r_prev_ready && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== r_prev_data)) begin
      fail("read data dropped or changed before it was accepted");
    end
    r_prev_valid = axi_rvalid === 1'b1;
    r_prev_ready = axi_rready === 1'b1;
    r_prev_data = {axi_rresp, axi_rdata};
    if (ar_offered && axi_arready === 1'b1) begin
      ar_offered = 0;
      ar_done = 1;
      ar_cycle = cycle;
    end
    if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
      if (trace) begin
        $display("%0d register read %h data %h response %0d", cycle, axi_rd_cur.addr, axi_rdata, axi_rresp);
      end
      if (!rd_active || !ar_done) begin
        fail("read data without a read");
      end else begin
        result = '{aborted: 1'b0, resp: axi_rresp, data: axi_rdata};
        axi_rd_results.push_back(result);
        rd_active = 0;
      end
    end
    if (!rd_active && axi_rd_q.size() > 0) begin
      axi_rd_cur = axi_rd_q.pop_front();
      rd_active = 1;
      ar_done = 0;
      ar_wait = axi_rd_cur.delay;
    end
    if (rd_active && !ar_done && !ar_offered) begin
      if (ar_wait == 0) begin
        ar_offered = 1;
      end else begin
        ar_wait--;
      end
    end
    axi_arvalid <= ar_offered;
    axi_araddr <= ar_offered ? axi_rd_cur.addr : 12'(arand());
    axi_rready <= achance(r_ready_pct);
  endtask

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    track_resets();
    if (powered) begin
      check_ports();
      agent_job();
      agent_request();
      agent_return();
      agent_write();
      agent_desc();
      if (axi_phase === 1'b1) begin
        agent_axi();
      end
    end
  end

  // watchdog
  int watchdog_limit = 400000;

  always @(posedge core_clk) begin
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, cycle);
      $fatal(1, "watchdog");
    end
  end

  `include "cme_tb_tests.svh"

endmodule
