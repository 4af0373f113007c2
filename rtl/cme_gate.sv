module cme_gate #(
  parameter int RUNS = 8
) (
  input  logic clk,
  input  logic clk_on,
  input  logic rst,
  input  logic scan_en,
  input  logic merge_start,
  input  logic [3:0] job_runs,
  input  logic job_bottom,
  input  logic [RUNS-1:0][8:0] run_blocks,
  input  logic [RUNS-1:0][63:0] run_last,
  input  logic fence_offer,
  input  logic fence_valid,
  input  logic [2:0] fence_run,
  input  logic [255:0] fence_data,
  output logic [RUNS-1:0] fence_ready,
  output logic fetch_valid,
  output logic [2:0] fetch_run,
  output logic [7:0] fetch_block,
  input  logic [RUNS-1:0][2:0] fetch_space,
  output logic [RUNS-1:0] order_valid,
  output logic order_pass,
  output logic order_last,
  output logic [7:0] order_block,
  output logic [63:0] order_fence,
  input  logic [RUNS-1:0][3:0] order_space,
  output logic count_fetched,
  output logic busy
);

  // Registers and memories without a leaf gate of their own share the
  // unit's gate, which passes the clock while the engine runs.
  logic unit_clk;

  cme_clock_gate u_unit_gate (
    .clk(clk),
    .enable(clk_on),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  logic active;
  logic walking;
  logic all_loaded;
  logic all_walked;

  logic [RUNS-1:0] run_active;
  logic [RUNS-1:0] loaded;
  logic [RUNS-1:0][1:0] store_left;
  logic [RUNS-1:0][63:0] low;
  logic [RUNS-1:0][63:0] current;
  logic [RUNS-1:0][63:0] bank_read_data;
  logic [RUNS-1:0][8:0] walk_block;
  logic [RUNS-1:0][8:0] walk_left;
  logic [RUNS-1:0][2:0] in_flight;
  logic [RUNS-1:0] eligible;
  logic [RUNS-1:0] hungry;
  logic [RUNS-1:0] contender;
  logic [RUNS-1:0] after_previous;
  logic [RUNS-1:0] first_pick;
  logic [RUNS-1:0] launch_grant;
  logic [RUNS-1:0] walk_final;

  // decision pipeline
  logic launch;
  logic [2:0] launch_run;
  logic p1_valid;
  logic [2:0] p1_run;
  logic [7:0][63:0] current_lookup;
  logic [7:0][63:0] last_lookup;
  logic [7:0][63:0] bank_lookup;
  logic [7:0] p1_block;
  logic p1_last;
  logic p1_forward;
  logic p2_valid;
  logic [2:0] p2_run;
  logic [7:0] p2_block;
  logic p2_last;
  logic [63:0] p2_low;
  logic [63:0] p2_high;
  logic p3_valid;
  logic [2:0] p3_run;
  logic [7:0] p3_block;
  logic p3_last;
  logic p3_pass;
  logic [63:0] p3_fence;

  for (genvar r = 0; r < RUNS; r++) begin : g_bank
    logic accept;
    logic take;
    logic [6:0] beat_count;
    logic [6:0] beats;
    logic [7:0] store_address;
    logic [191:0] hold;
    logic walk_read;
    logic bank_enable;
    logic bank_write;
    logic [7:0] bank_address;
    logic [63:0] bank_write_data;

    assign run_active[r] = 4'(r) < job_runs;
    assign accept = fence_valid && fence_run == 3'(r);
    assign take = fence_offer && fence_run == 3'(r) && store_left[r] == 2'd0;
    assign beats = 7'((10'(run_blocks[r]) + 10'd3) >> 2);
    assign fence_ready[r] = store_left[r] == 2'd0;
    assign loaded[r] = !run_active[r] || (beat_count == beats && store_left[r] == 2'd0);
    assign walk_read = launch_grant[r] && !walk_final[r];

    // a beat writes entry 0 at once and the other three from the holding
    // register; the multiplexers select on registered state only
    assign bank_enable = accept || store_left[r] != 2'd0 || walk_read;
    assign bank_write = accept || store_left[r] != 2'd0;
    always_comb begin
      if (store_left[r] != 2'd0) begin
        bank_address = store_address;
        bank_write_data = hold[63:0];
      end else if (walking) begin
        bank_address = 8'(walk_block[r] + 9'd1);
        bank_write_data = hold[63:0];
      end else begin
        bank_address = {beat_count[5:0], 2'd0};
        bank_write_data = fence_data[63:0];
      end
    end

    cme_sram_256x64 u_fence (
      .clk(unit_clk),
      .enable(bank_enable),
      .write(bank_write),
      .address(bank_address),
      .write_data(bank_write_data),
      .read_data(bank_read_data[r])
    );

    always_ff @(posedge unit_clk) begin
      if (rst) begin
        beat_count <= '0;
        store_left[r] <= '0;
        store_address <= '0;
      end else begin
        if (merge_start) begin
          beat_count <= '0;
        end else if (accept) begin
          beat_count <= beat_count + 7'd1;
        end
        if (accept) begin
          store_left[r] <= 2'd3;
          store_address <= {beat_count[5:0], 2'd1};
        end else if (store_left[r] != 2'd0) begin
          store_left[r] <= store_left[r] - 2'd1;
          store_address <= store_address + 8'd1;
        end
      end
    end

    // the holding register takes every beat offered to an idle bank, before
    // the reader has checked it, so that the check drives no wide load enable
    logic hold_load;
    logic hold_clk;

    assign hold_load = take || store_left[r] != 2'd0;

    cme_clock_gate u_hold_gate (
      .clk(clk),
      .enable(clk_on & (hold_load || rst)),
      .scan_en(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (store_left[r] == 2'd0) begin
        hold <= fence_data[255:64];
      end else begin
        hold <= {64'd0, hold[191:64]};
      end
    end

    // fence 0 is the low end of the run's range and the first block's fence
    logic first;
    logic advance;
    logic low_clk;
    logic current_clk;
    logic [63:0] low_stored;
    logic [63:0] current_stored;

    assign first = accept && beat_count == '0;
    assign advance = p2_valid && p2_run == 3'(r);

    cme_clock_gate u_low_gate (
      .clk(clk),
      .enable(clk_on & (first || rst)),
      .scan_en(scan_en),
      .gated_clk(low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_stored <= fence_data[63:0];
    end

    assign low[r] = low_stored;

    cme_clock_gate u_current_gate (
      .clk(clk),
      .enable(clk_on & (first || advance || rst)),
      .scan_en(scan_en),
      .gated_clk(current_clk)
    );

    always_ff @(posedge current_clk) begin
      if (walking) begin
        current_stored <= p2_high;
      end else begin
        current_stored <= fence_data[63:0];
      end
    end

    assign current[r] = current_stored;

    assign eligible[r] = walking && walk_left[r] != '0
                         && fetch_space[r] > in_flight[r] && order_space[r] > 4'(in_flight[r]);
  end

  assign all_loaded = &loaded;

  always_comb begin
    all_walked = 1'b1;
    for (int r = 0; r < RUNS; r++) begin
      if (walk_left[r] != '0) begin
        all_walked = 1'b0;
      end
    end
  end

  // round robin over runs, one launch a cycle; runs that had at most one
  // decision queued in the previous cycle go first, so that a run whose
  // markers are being taken is not held back behind runs that are still filling
  assign contender = (|(eligible & hungry)) ? eligible & hungry : eligible;
  assign first_pick = (|(contender & after_previous)) ? contender & after_previous : contender;
  assign launch_grant = first_pick & (~first_pick + 1'b1);
  assign launch = |contender;

  always_comb begin
    launch_run = '0;
    for (int r = 0; r < RUNS; r++) begin
      walk_final[r] = walk_left[r] == 9'd1;
      if (launch_grant[r]) begin
        launch_run = 3'(r);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      active <= 1'b0;
      walking <= 1'b0;
      walk_block <= '0;
      walk_left <= '0;
      in_flight <= '0;
      hungry <= '0;
      after_previous <= '1;
      p1_valid <= 1'b0;
      p1_forward <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      if (merge_start) begin
        active <= 1'b1;
        walking <= 1'b0;
        walk_block <= '0;
        for (int r = 0; r < RUNS; r++) begin
          walk_left[r] <= run_active[r] ? run_blocks[r] : 9'd0;
        end
      end else if (active && !walking && all_loaded) begin
        walking <= 1'b1;
      end else if (walking && all_walked && !(|in_flight)) begin
        active <= 1'b0;
        walking <= 1'b0;
      end

      for (int r = 0; r < RUNS; r++) begin
        in_flight[r] <= in_flight[r] + 3'(launch_grant[r]) - 3'(p3_valid && p3_run == 3'(r));
        hungry[r] <= 4'(order_space[r]) >= 4'(in_flight[r]) + 4'd3;
        if (launch_grant[r]) begin
          walk_block[r] <= walk_block[r] + 9'd1;
          walk_left[r] <= walk_left[r] - 9'd1;
        end
      end
      if (launch) begin
        after_previous <= ~(launch_grant | (launch_grant - 1'b1));
      end

      p1_valid <= launch;
      p1_forward <= p1_valid && |(launch_grant & (RUNS'(1) << p1_run));
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  // stage 1 to 2: capture the fence that ends the block
  logic p2_clk;

  always_ff @(posedge unit_clk) begin
    if (launch) begin
      p1_run <= launch_run;
      p1_block <= '0;
      for (int r = 0; r < RUNS; r++) begin
        if (launch_grant[r]) begin
          p1_block <= walk_block[r][7:0];
        end
      end
      p1_last <= |(launch_grant & walk_final);
    end
  end

  cme_clock_gate u_p2_gate (
    .clk(clk),
    .enable(clk_on & (p1_valid || rst)),
    .scan_en(scan_en),
    .gated_clk(p2_clk)
  );

  // padded to eight entries to avoid x from an index past RUNS
  assign current_lookup = (8 * 64)'(current);
  assign last_lookup = (8 * 64)'(run_last);
  assign bank_lookup = (8 * 64)'(bank_read_data);

  always_ff @(posedge p2_clk) begin
    if (p1_valid) begin
      p2_run <= p1_run;
      p2_block <= p1_block;
      p2_last <= p1_last;
      p2_low <= p1_forward ? p2_high : current_lookup[p1_run];
      p2_high <= p1_last ? last_lookup[p1_run] : bank_lookup[p1_run];
    end
  end

  // stage 2 to 3: compare against the range of every other run
  logic [RUNS-1:0] overlap;
  logic p3_clk;

  always_comb begin
    for (int q = 0; q < RUNS; q++) begin
      overlap[q] = run_active[q] && p2_run != 3'(q)
                   && p2_low <= run_last[q] && low[q] <= p2_high;
    end
  end

  cme_clock_gate u_p3_gate (
    .clk(clk),
    .enable(clk_on & (p2_valid || rst)),
    .scan_en(scan_en),
    .gated_clk(p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    if (p2_valid) begin
      p3_run <= p2_run;
      p3_block <= p2_block;
      p3_last <= p2_last;
      p3_pass <= !job_bottom && !(|overlap);
      p3_fence <= p2_low;
    end
  end

  // decisions
  always_comb begin
    for (int r = 0; r < RUNS; r++) begin
      order_valid[r] = p3_valid && p3_run == 3'(r);
    end
  end

  assign order_pass = p3_pass;
  assign order_last = p3_last;
  assign order_block = p3_block;
  assign order_fence = p3_fence;
  assign fetch_valid = p3_valid && !p3_pass;
  assign fetch_run = p3_run;
  assign fetch_block = p3_block;
  assign count_fetched = fetch_valid;

  assign busy = active || (|store_left) || p1_valid || p2_valid || p3_valid;

endmodule
