module cme_regs #(
  parameter int RUNS = 8
) (
  input  logic clk_free,
  input  logic reg_clk,
  input  logic core_rst,
  input  logic reg_rst,
  input  logic scan_en,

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

  output logic job_enable,
  input  logic status_busy,
  input  logic [7:0] last_tag,

  input  logic count_jobs,
  input  logic count_records_in,
  input  logic count_records_out,
  input  logic count_dropped,
  input  logic count_passed,
  input  logic count_fetched,
  input  logic count_written,
  input  logic count_stale,
  input  logic count_excess,
  input  logic count_malformed,
  input  logic [RUNS-1:0] count_order,
  input  logic malformed_job,
  input  logic score_done,
  input  logic [5:0] score_index,
  input  logic [6:0] score_count
);

  // "CME", the fan-in above six (0 for six runs, 2 for eight) and the register
  // map version 1
  localparam logic [31:0] ID_VALUE = {24'h434D45, 4'(RUNS - 6), 4'h1};
  localparam int COUNTERS = 11;
  localparam int ORDER_BITS = $clog2(RUNS + 1);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_EVENTS = 10'h003;
  localparam logic [9:0] WORD_FIRST_COUNTER = 10'h004;
  localparam logic [9:0] WORD_LAST_COUNTER = 10'h00E;
  localparam logic [9:0] WORD_SCORE = 10'h010;

  logic aw_taken;
  logic w_taken;
  logic ar_taken;
  logic [9:0] write_word;
  logic [9:0] read_word;
  logic [4:0] write_data;
  logic write_byte;
  logic write_do;
  logic read_do;
  logic write_mapped;
  logic read_mapped;

  logic clear_request;
  logic clear_seen;
  logic counter_clear;
  logic [4:0] events;
  logic [4:0] event_pulse;
  logic [4:0] event_held;
  logic [4:0] event_clear;

  logic [COUNTERS-1:0][31:0] counter;
  logic score_valid;
  logic [6:0] score_count_held;
  logic [5:0] score_index_held;

  // write channels
  assign write_do = aw_taken && w_taken && !axi_bvalid;
  assign write_mapped = write_word <= WORD_LAST_COUNTER || write_word == WORD_SCORE;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      aw_taken <= 1'b0;
      w_taken <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'b00;
    end else begin
      aw_taken <= (axi_awready && axi_awvalid) || (aw_taken && !(axi_bvalid && axi_bready));
      w_taken <= (axi_wready && axi_wvalid) || (w_taken && !(axi_bvalid && axi_bready));
      axi_awready <= !((axi_awready && axi_awvalid) || (aw_taken && !(axi_bvalid && axi_bready)));
      axi_wready <= !((axi_wready && axi_wvalid) || (w_taken && !(axi_bvalid && axi_bready)));
      if (write_do) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= write_mapped ? 2'b00 : 2'b10;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // only the bits that a writable field uses are kept
  always_ff @(posedge reg_clk) begin
    if (axi_awready) begin
      write_word <= axi_awaddr[11:2];
    end
    if (axi_wready) begin
      write_data <= axi_wdata[4:0];
      write_byte <= axi_wstrb[0];
    end
  end

  // control and events
  logic ctrl_write;
  logic events_write;

  assign ctrl_write = write_do && write_word == WORD_CTRL && write_byte;
  assign events_write = write_do && write_word == WORD_EVENTS && write_byte;
  assign event_clear = events_write ? write_data[4:0] : 5'd0;
  assign event_pulse = {count_order != '0, count_excess, count_stale, malformed_job, count_jobs};

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      job_enable <= 1'b1;
      clear_request <= 1'b0;
      events <= '0;
    end else begin
      if (ctrl_write) begin
        job_enable <= write_data[0];
      end
      clear_request <= ctrl_write && write_data[1];
      events <= (events & ~event_clear) | event_pulse | event_held;
    end
  end

  // hold every core pulse one more cycle, because reg_clk has an edge only at every second core_clk edge
  always_ff @(posedge clk_free) begin
    event_held <= event_pulse;
  end

  // the clear request lasts a whole reg_clk period, but only its first core_clk cycle clears
  always_ff @(posedge clk_free) begin
    clear_seen <= clear_request;
  end

  assign counter_clear = clear_request && !clear_seen;

  // counters
  logic [COUNTERS-1:0] count_pulse;
  logic [ORDER_BITS-1:0] order_total;

  assign count_pulse = {
    count_order != '0,
    count_malformed,
    count_excess,
    count_stale,
    count_written,
    count_fetched,
    count_passed,
    count_dropped,
    count_records_out,
    count_records_in,
    count_jobs
  };

  always_comb begin
    order_total = '0;
    for (int run = 0; run < RUNS; run++) begin
      order_total = order_total + ORDER_BITS'(count_order[run]);
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_clk;
    logic [31:0] step;
    logic [31:0] value;

    if (index == COUNTERS - 1) begin : g_order
      assign step = 32'(order_total);
    end else begin : g_single
      assign step = 32'd1;
    end

    cme_clock_gate u_counter_gate (
      .clk(clk_free),
      .enable(count_pulse[index] | counter_clear | core_rst),
      .scan_en(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_rst || counter_clear) begin
        value <= '0;
      end else begin
        value <= value + step;
      end
    end

    assign counter[index] = value;
  end

  // score result survives a core reset
  always_ff @(posedge clk_free) begin
    if (reg_rst) begin
      score_valid <= 1'b0;
      score_count_held <= '0;
      score_index_held <= '0;
    end else if (score_done) begin
      score_valid <= 1'b1;
      score_count_held <= score_count;
      score_index_held <= score_index;
    end
  end

  // read channel
  assign read_do = ar_taken && !axi_rvalid;
  assign read_mapped = read_word <= WORD_LAST_COUNTER || read_word == WORD_SCORE;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      ar_taken <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= 2'b00;
    end else begin
      ar_taken <= (axi_arready && axi_arvalid) || (ar_taken && !(axi_rvalid && axi_rready));
      axi_arready <= !((axi_arready && axi_arvalid) || (ar_taken && !(axi_rvalid && axi_rready)));
      if (read_do) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= read_mapped ? 2'b00 : 2'b10;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (axi_arready) begin
      read_word <= axi_araddr[11:2];
    end
  end

  // read value
  logic [31:0] read_value;
  logic [31:0] read_sample;
  logic sample_clk;
  logic rdata_clk;

  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = {31'd0, job_enable};
      WORD_STATUS: read_value = {16'd0, last_tag, 7'd0, status_busy};
      WORD_EVENTS: read_value = {27'd0, events};
      WORD_SCORE: read_value = {score_valid, 16'd0, score_count_held, 2'd0, score_index_held};
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (read_word == WORD_FIRST_COUNTER + 10'(index)) begin
            read_value = counter[index];
          end
        end
      end
    endcase
  end

  // sample on core_clk one cycle after the address edge, so that a counter is read within one cycle of that edge
  cme_clock_gate u_sample_gate (
    .clk(clk_free),
    .enable(read_do | reg_rst),
    .scan_en(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    read_sample <= read_value;
  end

  cme_clock_gate u_rdata_gate (
    .clk(reg_clk),
    .enable(read_do | reg_rst),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reg_rst) begin
      axi_rdata <= '0;
    end else begin
      axi_rdata <= read_sample;
    end
  end

endmodule
