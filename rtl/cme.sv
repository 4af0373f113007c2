// The merge fan-in comes from the design description's define CME_RUNS
// (6 for cme, 8 for cme8); without it the block is the six-run cme.
`ifndef CME_RUNS
`define CME_RUNS 6
`endif

module cme
  import cme_pkg::*;
#(
  parameter int RUNS = `CME_RUNS
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reg_rst_n,

  output logic rd_req_valid,
  input  logic rd_req_ready,
  output logic [63:0] rd_req_data,
  input  logic rd_ret_valid,
  output logic rd_ret_ready,
  input  logic [255:0] rd_ret_data,
  input  logic [7:0] rd_ret_tag,

  output logic wr_valid,
  input  logic wr_ready,
  output logic [255:0] wr_data,
  output logic wr_first,
  output logic wr_last,
  output logic desc_valid,
  input  logic desc_ready,
  output logic [63:0] desc_data,
  output logic [1:0] desc_kind,

  input  logic job_valid,
  output logic job_ready,
  input  logic [127:0] job_data,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_phase,

  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int PAIRS = RUNS / 2;

  // clocks and resets
  logic core_rst;
  logic reg_rst;
  logic power_rst;
  logic engine_on;
  logic reg_clk;
  logic engine_enable;

  cme_reset_sync u_core_reset (
    .clk(core_clk),
    .reset_n(core_rst_n),
    .reset(core_rst)
  );

  cme_reset_sync u_reg_reset (
    .clk(core_clk),
    .reset_n(reg_rst_n),
    .reset(reg_rst)
  );

  cme_clocks u_clocks (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .reg_rst(reg_rst),
    .engine_enable(engine_enable),
    .scan_en(scan_en),
    .engine_on(engine_on),
    .reg_clk(reg_clk),
    .power_rst(power_rst),
    .axi_phase(axi_phase)
  );

  // job parameters
  logic merge_start;
  logic score_start;
  logic [3:0] job_runs;
  logic job_bottom;
  logic [RUNS-1:0][47:0] run_fence_addr;
  logic [RUNS-1:0][47:0] run_block_addr;
  logic [RUNS-1:0][8:0] run_blocks;
  logic [RUNS-1:0][63:0] run_last;
  logic [47:0] cand_addr;
  logic [47:0] next_addr;
  logic [6:0] cand_count;
  logic [6:0] next_count;

  // job end
  logic merge_done;
  logic [31:0] merge_records;
  logic score_done;
  logic [5:0] score_index;
  logic [6:0] score_count;
  logic job_end_valid;
  logic [63:0] job_end_data;
  logic job_end_ready;
  logic job_end_sent;

  // counter pulses
  logic count_records_in;
  logic count_records_out;
  logic count_dropped;
  logic count_passed;
  logic count_written;
  logic count_fetched;
  logic count_stale;
  logic count_excess;
  logic count_malformed;
  logic [RUNS-1:0] count_order;
  logic malformed_job;

  // busy flags
  logic job_busy;
  logic status_busy;
  logic [7:0] last_tag;
  logic job_enable;
  logic reader_busy;
  logic gate_busy;
  logic scorer_busy;
  logic [PAIRS-1:0] pair_busy;
  logic [RUNS-1:0] unpacker_busy;
  logic tree_busy;
  logic filter_busy;
  logic packer_busy;
  logic engine_pulses;

  // A pulse register behind a gate that takes the root enable would hold its value if the gate closed under it,
  // so the root enable stays on while any counter pulse is high.
  assign engine_pulses = count_records_in | count_records_out | count_dropped | count_passed | count_written | count_fetched | count_stale | count_excess | (|count_order) | merge_done | score_done | job_end_sent;

  assign engine_enable = job_busy | reader_busy | gate_busy | scorer_busy | (|pair_busy) | (|unpacker_busy) | tree_busy | filter_busy | packer_busy | rd_ret_ready | engine_pulses;

  // job intake
  cme_job #(
    .RUNS(RUNS)
  ) u_job (
    .clk_free(core_clk),
    .rst(core_rst),
    .reg_rst(reg_rst),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_data(job_data),
    .job_enable(job_enable),
    .merge_done(merge_done),
    .merge_records(merge_records),
    .score_done(score_done),
    .score_index(score_index),
    .score_count(score_count),
    .count_order(count_order),
    .job_end_ready(job_end_ready),
    .job_end_sent(job_end_sent),
    .busy(job_busy),
    .status_busy(status_busy),
    .last_tag(last_tag),
    .count_malformed(count_malformed),
    .malformed_job(malformed_job),
    .merge_start(merge_start),
    .score_start(score_start),
    .job_runs(job_runs),
    .job_bottom(job_bottom),
    .run_fence_addr(run_fence_addr),
    .run_block_addr(run_block_addr),
    .run_blocks(run_blocks),
    .run_last(run_last),
    .cand_addr(cand_addr),
    .next_addr(next_addr),
    .cand_count(cand_count),
    .next_count(next_count),
    .job_end_valid(job_end_valid),
    .job_end_data(job_end_data)
  );

  // registers
  cme_regs #(
    .RUNS(RUNS)
  ) u_regs (
    .clk_free(core_clk),
    .reg_clk(reg_clk),
    .core_rst(core_rst),
    .reg_rst(reg_rst),
    .scan_en(scan_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .status_busy(status_busy),
    .last_tag(last_tag),
    .count_jobs(job_end_sent),
    .count_records_in(count_records_in),
    .count_records_out(count_records_out),
    .count_dropped(count_dropped),
    .count_passed(count_passed),
    .count_fetched(count_fetched),
    .count_written(count_written),
    .count_stale(count_stale),
    .count_excess(count_excess),
    .count_malformed(count_malformed),
    .count_order(count_order),
    .malformed_job(malformed_job),
    .score_done(score_done),
    .score_index(score_index),
    .score_count(score_count),
    .job_enable(job_enable)
  );

  // reader
  logic [255:0] return_data;
  logic fence_offer;
  logic fence_valid;
  logic [2:0] fence_run;
  logic [RUNS-1:0] fence_ready;
  logic fetch_valid;
  logic [2:0] fetch_run;
  logic [7:0] fetch_block;
  logic [RUNS-1:0][2:0] fetch_space;
  logic [RUNS-1:0] data_offer;
  logic [RUNS-1:0] data_valid;
  logic [RUNS-1:0] data_ready;
  logic [RUNS-1:0] read_request;
  logic [RUNS-1:0] read_grant;
  logic [RUNS-1:0] ring_full;
  logic [PAIRS-1:0][255:0] pair_read_data;
  logic table_valid;
  logic table_select;

  cme_reader #(
    .RUNS(RUNS)
  ) u_reader (
    .clk(core_clk),
    .clk_on(engine_on),
    .clk_free(core_clk),
    .rst(core_rst),
    .power_rst(power_rst),
    .scan_en(scan_en),
    .merge_start(merge_start),
    .score_start(score_start),
    .job_runs(job_runs),
    .run_fence_addr(run_fence_addr),
    .run_block_addr(run_block_addr),
    .run_blocks(run_blocks),
    .cand_addr(cand_addr),
    .next_addr(next_addr),
    .cand_count(cand_count),
    .next_count(next_count),
    .rd_req_valid(rd_req_valid),
    .rd_req_ready(rd_req_ready),
    .rd_req_data(rd_req_data),
    .rd_ret_valid(rd_ret_valid),
    .rd_ret_ready(rd_ret_ready),
    .rd_ret_data(rd_ret_data),
    .rd_ret_tag(rd_ret_tag),
    .return_data(return_data),
    .fence_offer(fence_offer),
    .fence_valid(fence_valid),
    .fence_run(fence_run),
    .fence_ready(fence_ready),
    .fetch_valid(fetch_valid),
    .fetch_run(fetch_run),
    .fetch_block(fetch_block),
    .fetch_space(fetch_space),
    .data_offer(data_offer),
    .data_valid(data_valid),
    .data_ready(data_ready),
    .slot_free(read_grant),
    .table_valid(table_valid),
    .table_select(table_select),
    .count_stale(count_stale),
    .count_excess(count_excess),
    .busy(reader_busy)
  );

  // interval gate
  logic [RUNS-1:0] order_valid;
  logic order_pass;
  logic order_last;
  logic [7:0] order_block;
  logic [63:0] order_fence;
  logic [RUNS-1:0][3:0] order_space;

  cme_gate #(
    .RUNS(RUNS)
  ) u_gate (
    .clk(core_clk),
    .clk_on(engine_on),
    .rst(core_rst),
    .scan_en(scan_en),
    .merge_start(merge_start),
    .job_runs(job_runs),
    .job_bottom(job_bottom),
    .run_blocks(run_blocks),
    .run_last(run_last),
    .fence_offer(fence_offer),
    .fence_valid(fence_valid),
    .fence_run(fence_run),
    .fence_data(return_data),
    .fence_ready(fence_ready),
    .fetch_valid(fetch_valid),
    .fetch_run(fetch_run),
    .fetch_block(fetch_block),
    .fetch_space(fetch_space),
    .order_valid(order_valid),
    .order_pass(order_pass),
    .order_last(order_last),
    .order_block(order_block),
    .order_fence(order_fence),
    .order_space(order_space),
    .count_fetched(count_fetched),
    .busy(gate_busy)
  );

  // prefetch pairs and unpackers
  logic [RUNS-1:0] leaf_valid;
  logic [RUNS-1:0][TOKEN_BITS-1:0] leaf_token;
  logic [RUNS-1:0] leaf_credit;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    cme_prefetch_pair u_pair (
      .clk(core_clk),
      .clk_on(engine_on),
      .rst(core_rst),
      .scan_en(scan_en),
      .write_offer(data_offer[2*pair+1:2*pair]),
      .write_valid(data_valid[2*pair+1:2*pair]),
      .write_data(return_data),
      .write_ready(data_ready[2*pair+1:2*pair]),
      .read_request(read_request[2*pair+1:2*pair]),
      .read_grant(read_grant[2*pair+1:2*pair]),
      .read_data(pair_read_data[pair]),
      .ring_full(ring_full[2*pair+1:2*pair]),
      .busy(pair_busy[pair])
    );
  end

  for (genvar run = 0; run < RUNS; run++) begin : g_run
    cme_unpacker #(
      .RUN(run)
    ) u_unpacker (
      .clk(core_clk),
      .clk_on(engine_on),
      .rst(core_rst),
      .scan_en(scan_en),
      .merge_start(merge_start),
      .job_runs(job_runs),
      .order_valid(order_valid[run]),
      .order_pass(order_pass),
      .order_last(order_last),
      .order_block(order_block),
      .order_fence(order_fence),
      .order_space(order_space[run]),
      .read_request(read_request[run]),
      .read_grant(read_grant[run]),
      .read_data(pair_read_data[run/2]),
      .ring_full(ring_full[run]),
      .leaf_valid(leaf_valid[run]),
      .leaf_token(leaf_token[run]),
      .leaf_credit(leaf_credit[run]),
      .count_order(count_order[run]),
      .busy(unpacker_busy[run])
    );
  end

  // range scorer
  cme_scorer u_scorer (
    .clk(core_clk),
    .clk_on(engine_on),
    .rst(core_rst),
    .scan_en(scan_en),
    .score_start(score_start),
    .cand_count(cand_count),
    .next_count(next_count),
    .table_valid(table_valid),
    .table_select(table_select),
    .table_data(return_data),
    .score_done(score_done),
    .score_index(score_index),
    .score_count(score_count),
    .busy(scorer_busy)
  );

  // merge tree, filter and packer
  logic root_valid;
  logic [TOKEN_BITS-1:0] root_token;
  logic root_credit;
  logic drop_credit;
  logic filtered_valid;
  logic [TOKEN_BITS-1:0] filtered_token;

  cme_merge_tree #(
    .RUNS(RUNS)
  ) u_tree (
    .clk(core_clk),
    .clk_on(engine_on),
    .rst(core_rst),
    .scan_en(scan_en),
    .leaf_valid(leaf_valid),
    .leaf_token(leaf_token),
    .leaf_credit(leaf_credit),
    .root_valid(root_valid),
    .root_token(root_token),
    .root_credit(root_credit),
    .drop_credit(drop_credit),
    .count_records_in(count_records_in),
    .busy(tree_busy)
  );

  cme_filter u_filter (
    .clk(core_clk),
    .clk_on(engine_on),
    .rst(core_rst),
    .scan_en(scan_en),
    .merge_start(merge_start),
    .job_bottom(job_bottom),
    .in_valid(root_valid),
    .in_token(root_token),
    .out_valid(filtered_valid),
    .out_token(filtered_token),
    .drop_credit(drop_credit),
    .count_dropped(count_dropped),
    .busy(filter_busy)
  );

  cme_packer u_packer (
    .clk(core_clk),
    .clk_on(engine_on),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(filtered_valid),
    .in_token(filtered_token),
    .in_credit(root_credit),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_kind(desc_kind),
    .job_end_valid(job_end_valid),
    .job_end_data(job_end_data),
    .job_end_ready(job_end_ready),
    .job_end_sent(job_end_sent),
    .merge_done(merge_done),
    .merge_records(merge_records),
    .count_records_out(count_records_out),
    .count_written(count_written),
    .count_passed(count_passed),
    .busy(packer_busy)
  );

  // scan outputs, until the chains are stitched
  assign scan_out = '0;

endmodule
