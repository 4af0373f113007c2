module cme_job
  import cme_pkg::*;
#(
  parameter int RUNS = 8
) (
  input  logic clk_free,
  input  logic rst,
  input  logic reg_rst,
  input  logic scan_en,

  input  logic job_valid,
  output logic job_ready,
  input  logic [127:0] job_data,

  input  logic job_enable,
  output logic busy,
  output logic status_busy,
  output logic [7:0] last_tag,
  output logic count_malformed,
  output logic malformed_job,

  output logic merge_start,
  output logic score_start,
  output logic [3:0] job_runs,
  output logic job_bottom,
  output logic [RUNS-1:0][47:0] run_fence_addr,
  output logic [RUNS-1:0][47:0] run_block_addr,
  output logic [RUNS-1:0][8:0] run_blocks,
  output logic [RUNS-1:0][63:0] run_last,
  output logic [47:0] cand_addr,
  output logic [47:0] next_addr,
  output logic [6:0] cand_count,
  output logic [6:0] next_count,

  input  logic merge_done,
  input  logic [31:0] merge_records,
  input  logic score_done,
  input  logic [5:0] score_index,
  input  logic [6:0] score_count,
  input  logic [RUNS-1:0] count_order,

  output logic job_end_valid,
  output logic [63:0] job_end_data,
  input  logic job_end_ready,
  input  logic job_end_sent
);

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    RUN,
    FINISH
  } state_t;

  state_t state;
  state_t state_next;

  logic beat_valid;
  logic [127:0] beat_data;
  logic beat_clk;
  logic take;

  logic [2:0] run_index;
  logic expect_last;
  logic [7:0] job_tag;
  logic job_score;
  logic job_malformed;
  logic order_seen;
  logic [31:0] job_result;
  logic result_clk;

  // beat register at the port
  assign take = job_valid & job_ready;

  cme_clock_gate u_beat_gate (
    .clk(clk_free),
    .enable(job_ready | rst),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  // cleared in reset so that the parameter registers below never hold unknown values
  always_ff @(posedge beat_clk) begin
    if (rst) begin
      beat_data <= '0;
    end else begin
      beat_data <= job_data;
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  // beat decode
  logic [3:0] beat_kind;
  logic [3:0] header_runs;
  logic [2:0] beat_run;
  logic [8:0] beat_blocks;
  logic [6:0] beat_candidates;
  logic [6:0] beat_next_files;

  assign beat_kind = beat_data[127:124];
  assign header_runs = beat_data[123:120];
  assign beat_run = beat_data[122:120];
  assign beat_blocks = beat_data[112:104];
  assign beat_candidates = beat_data[110:104];
  assign beat_next_files = beat_data[102:96];

  logic idle_beat;
  logic collect_beat;
  logic merge_header;
  logic score_header;
  logic header;
  logic header_bad;
  logic address_good;
  logic last_good;
  logic run_beat_bad;
  logic last_run;
  logic malformed_now;
  logic discard;
  logic merge_begin;
  logic score_begin;
  logic job_done;

  assign idle_beat = beat_valid && state == IDLE;
  assign collect_beat = beat_valid && state == COLLECT;

  assign merge_header = beat_kind == BEAT_MERGE_HEADER;
  assign score_header = beat_kind == BEAT_SCORE_HEADER;
  assign header = idle_beat && (merge_header || score_header);

  assign header_bad = merge_header
    ? (header_runs == 4'd0 || header_runs > 4'(RUNS))
    : (beat_candidates == 7'd0 || beat_candidates > 7'd64 || beat_next_files > 7'd64);

  assign address_good = beat_kind == BEAT_RUN_ADDRESS
    && beat_run == run_index
    && beat_blocks != 9'd0
    && beat_blocks <= 9'd256;
  assign last_good = beat_kind == BEAT_RUN_LAST && beat_run == run_index;
  assign run_beat_bad = collect_beat && (expect_last ? !last_good : !address_good);
  assign last_run = {1'b0, run_index} + 4'd1 == job_runs;

  assign malformed_now = (header && header_bad) || run_beat_bad;
  assign discard = (idle_beat && !header) || malformed_now;
  assign merge_begin = collect_beat && expect_last && last_good && last_run;
  assign score_begin = header && score_header && !header_bad;
  assign job_done = state == RUN && (job_score ? score_done : merge_done);

  // job state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (header) begin
          if (header_bad) begin
            state_next = FINISH;
          end else if (merge_header) begin
            state_next = COLLECT;
          end else begin
            state_next = RUN;
          end
        end
      end
      COLLECT: begin
        if (run_beat_bad) begin
          state_next = FINISH;
        end else if (merge_begin) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (job_done) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (job_end_sent) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      state <= IDLE;
      job_ready <= 1'b0;
      job_end_valid <= 1'b0;
      merge_start <= 1'b0;
      score_start <= 1'b0;
      count_malformed <= 1'b0;
      malformed_job <= 1'b0;
    end else begin
      state <= state_next;
      job_ready <= !take && (state_next == COLLECT || (state_next == IDLE && job_enable));
      job_end_valid <= (state != FINISH && state_next == FINISH) || (job_end_valid && !job_end_ready);
      merge_start <= merge_begin;
      score_start <= score_begin;
      count_malformed <= discard;
      malformed_job <= malformed_now;
    end
  end

  // job header and run sequence
  always_ff @(posedge clk_free) begin
    if (rst) begin
      run_index <= '0;
      expect_last <= 1'b0;
      job_tag <= '0;
      job_score <= 1'b0;
      job_malformed <= 1'b0;
      order_seen <= 1'b0;
      job_runs <= '0;
      job_bottom <= 1'b0;
    end else begin
      if (header) begin
        run_index <= '0;
        expect_last <= 1'b0;
        job_tag <= beat_data[119:112];
        job_score <= score_header;
        job_malformed <= header_bad;
        order_seen <= 1'b0;
      end else begin
        if (collect_beat && !run_beat_bad) begin
          expect_last <= !expect_last;
          if (expect_last) begin
            run_index <= run_index + 3'd1;
          end
        end
        if (run_beat_bad) begin
          job_malformed <= 1'b1;
        end
        if (state == RUN && count_order != '0) begin
          order_seen <= 1'b1;
        end
      end
      if (header && merge_header) begin
        job_runs <= header_runs;
        job_bottom <= beat_data[104];
      end
    end
  end

  // status tag follows the register reset, not the core reset
  always_ff @(posedge clk_free) begin
    if (reg_rst) begin
      last_tag <= '0;
    end else if (header && !rst) begin
      last_tag <= beat_data[119:112];
    end
  end

  assign status_busy = state != IDLE;
  assign busy = beat_valid || state != IDLE;

  // run parameters
  for (genvar run = 0; run < RUNS; run++) begin : g_run
    logic address_clk;
    logic last_clk;
    logic [42:0] fence_addr;
    logic [42:0] block_addr;
    logic [8:0] blocks;
    logic [63:0] last;

    cme_clock_gate u_address_gate (
      .clk(clk_free),
      .enable(rst || (collect_beat && !expect_last && run_index == 3'(run))),
      .scan_en(scan_en),
      .gated_clk(address_clk)
    );

    cme_clock_gate u_last_gate (
      .clk(clk_free),
      .enable(rst || (collect_beat && expect_last && run_index == 3'(run))),
      .scan_en(scan_en),
      .gated_clk(last_clk)
    );

    always_ff @(posedge address_clk) begin
      fence_addr <= beat_data[95:53];
      block_addr <= beat_data[47:5];
      blocks <= beat_blocks;
    end

    always_ff @(posedge last_clk) begin
      last <= beat_data[63:0];
    end

    assign run_fence_addr[run] = {fence_addr, 5'd0};
    assign run_block_addr[run] = {block_addr, 5'd0};
    assign run_blocks[run] = blocks;
    assign run_last[run] = last;
  end

  // score parameters
  logic score_clk;

  cme_clock_gate u_score_gate (
    .clk(clk_free),
    .enable(rst || idle_beat),
    .scan_en(scan_en),
    .gated_clk(score_clk)
  );

  logic [42:0] cand_base;
  logic [42:0] next_base;

  always_ff @(posedge score_clk) begin
    cand_base <= beat_data[95:53];
    next_base <= beat_data[47:5];
    cand_count <= beat_candidates;
    next_count <= beat_next_files;
  end

  assign cand_addr = {cand_base, 5'd0};
  assign next_addr = {next_base, 5'd0};

  // job result
  cme_clock_gate u_result_gate (
    .clk(clk_free),
    .enable(rst || job_done || malformed_now),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst || state != RUN) begin
      job_result <= '0;
    end else if (job_score) begin
      job_result <= {17'd0, score_count, 2'd0, score_index};
    end else begin
      job_result <= merge_records;
    end
  end

  assign job_end_data = {job_tag, job_score, job_malformed, order_seen, 21'd0, job_result};

endmodule
