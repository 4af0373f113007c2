  // sequencing helpers
  task automatic tick(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic set_defaults();
    ret_latency = 32;
    ret_jitter = 0;
    ret_bubble_pct = 0;
    ret_interleave = 0;
    ret_freeze = 0;
    req_ready_pct = 100;
    wr_ready_pct = 100;
    desc_ready_pct = 100;
    desc_hold = 0;
    desc_hold_end = 0;
    wr_hold = 0;
    job_gap_pct = 0;
    b_ready_pct = 100;
    r_ready_pct = 100;
    for (int s = 0; s < 32; s++) begin
      extra_after_last[s] = 0;
    end
  endtask

  // resets are applied off the clock edge, as an asynchronous source would
  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    tick(cycles);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset(int cycles);
    @(posedge core_clk);
    #(period_ns * 0.3);
    reg_rst_n = 1'b0;
    tick(cycles);
    #(period_ns * 0.3);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_reset(int cycles);
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tick(cycles);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tick(16);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    tick(4);
  endtask

  function automatic bit dram_empty();
    if (ret_offer) begin
      return 0;
    end
    for (int s = 0; s < 32; s++) begin
      if (ret_q[s].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic settle(int limit = 100000);
    int start;
    int quiet;
    start = cycle;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge core_clk);
      if (drv_job_q.size() == 0 && job_q.size() == 0 && !in_flight && intake_state == 0
          && exp_wr.size() == 0 && exp_desc.size() == 0 && dram_empty() && core_low == 0
          && !wr_active && !rd_active && axi_wr_q.size() == 0 && axi_rd_q.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycle - start > limit) begin
        fail($sformatf("no progress: %0d job beats to send, %0d jobs queued, job running %b, %0d write beats and %0d descriptors expected, return port empty %b",
                       drv_job_q.size(), job_q.size(), in_flight, exp_wr.size(), exp_desc.size(), dram_empty()));
        return;
      end
    end
    for (int s = 0; s < 18; s++) begin
      if (exp_beat[s].size() != 0) begin
        fail($sformatf("stream %0d still has %0d beats that were never requested", s, exp_beat[s].size()));
      end
    end
  endtask

  task automatic wait_until_drained();
    while (core_since <= DRAIN + 16) begin
      @(posedge core_clk);
    end
  endtask

  // register access
  task automatic access_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                  input int aw_delay, input int w_delay, output axi_result_t result);
    axi_write_t request;
    int start;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.aw_delay = aw_delay;
    request.w_delay = w_delay;
    axi_wr_q.push_back(request);
    start = cycle;
    while (axi_wr_results.size() == 0) begin
      @(posedge core_clk);
      if (cycle - start > 2000) begin
        fail($sformatf("register write to %h never completed", addr));
        return;
      end
    end
    result = axi_wr_results.pop_front();
  endtask

  function automatic void check_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                      input logic [1:0] expected, input axi_result_t result);
    if (result.aborted || result.resp !== expected) begin
      fail($sformatf("register write to %h: response %0d, expected %0d", addr, result.resp, expected));
    end
    if (addr[11:2] == REG_CTRL[11:2] && expected == 2'd0 && strb[0]) begin
      ctrl_enable = data[0];
      ctrl_settle = cycle + 6;
      if (data[1]) begin
        for (int i = 4; i <= 14; i++) begin
          cnt[i] = 0;
        end
        cnt_uncertain = 0;
      end
    end
    if (addr[11:2] == REG_EVENTS[11:2] && expected == 2'd0 && strb[0]) begin
      ev_exp &= ~data[4:0];
      ev_dc &= ~data[4:0];
    end
  endfunction

  task automatic access_read(input logic [11:0] addr, input int delay, output axi_result_t result);
    axi_read_t request;
    int start;
    request.addr = addr;
    request.delay = delay;
    axi_rd_q.push_back(request);
    start = cycle;
    while (axi_rd_results.size() == 0) begin
      @(posedge core_clk);
      if (cycle - start > 2000) begin
        fail($sformatf("register read of %h never completed", addr));
        return;
      end
    end
    result = axi_rd_results.pop_front();
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected = 2'd0);
    axi_result_t result;
    access_read(addr, 0, result);
    if (result.aborted || result.resp !== expected) begin
      fail($sformatf("register read of %h: response %0d, expected %0d", addr, result.resp, expected));
    end
    data = result.data;
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(addr, data);
    if (((data ^ expected) & mask) !== 32'd0) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
    end
  endtask

  task automatic verify_registers();
    logic [31:0] data;
    logic [31:0] stale;
    logic [31:0] excess;
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CTRL, {31'd0, ctrl_enable});
    expect_register(REG_STATUS, {16'd0, last_tag, 7'd0, in_flight}, tag_known ? 32'hFFFFFFFF : 32'hFFFF00FF);
    expect_register(REG_EVENTS, {27'd0, ev_exp}, ~{27'd0, ev_dc});
    for (int i = 4; i <= 14; i++) begin
      if (i != 11 && i != 12) begin
        expect_register(12'(4 * i), cnt[i]);
      end
    end
    read_register(REG_STALE_BEATS, stale);
    read_register(REG_EXCESS_BEATS, excess);
    if (stale < cnt[11] || excess < cnt[12] || stale + excess != cnt[11] + cnt[12] + cnt_uncertain) begin
      fail($sformatf("STALE_BEATS %0d and EXCESS_BEATS %0d, expected %0d and %0d plus %0d of either", stale, excess, cnt[11], cnt[12], cnt_uncertain));
    end
    if (!score_dc) begin
      expect_register(REG_SCORE, score_exp);
    end
  endtask

  task automatic clear_events();
    reg_write(REG_EVENTS, 32'h1F);
  endtask

  task automatic finish_test();
    wait_quiet();
    check_registers();
    if (error_count == 0) begin
      $display("test %s: %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  // every heavy step runs in one worker process, so that each is compiled once
  localparam int OP_START_BUILD = 1;
  localparam int OP_GEN_SECTION = 2;
  localparam int OP_GEN_PLACE = 3;
  localparam int OP_RANDOM_MERGE = 4;
  localparam int OP_SEND_MERGE = 5;
  localparam int OP_SEND_SCORE = 6;
  localparam int OP_SUBMIT = 7;
  localparam int OP_FROM_CAPTURE = 8;
  localparam int OP_WAIT_QUIET = 9;
  localparam int OP_CHECK_REGISTERS = 10;
  localparam int OP_WRITE = 11;
  localparam int OP_READ = 12;
  localparam int OP_CHECK = 13;
  localparam int OP_COMPARE_MERGE = 14;
  localparam int OP_ISLAND_MERGE = 15;
  localparam int OP_LATE_MERGE = 16;
  localparam int OP_ISLAND_RATE_MERGE = 17;
  localparam int OP_NIBBLE_MERGE = 18;
  localparam int OP_LONG_RUN = 19;
  localparam int OP_PASSED_START_MERGE = 20;

  typedef struct packed {
    int op;
    int a0;
    int a1;
    int a2;
    int a3;
    int a4;
    int a5;
  } command_t;

  command_t command_q [$];
  int commands_issued = 0;
  int commands_done = 0;
  event command_event;
  event done_event;
  logic [31:0] command_data;
  axi_result_t command_result;

  task automatic call(int op, int a0 = 0, int a1 = 0, int a2 = 0, int a3 = 0, int a4 = 0, int a5 = 0);
    int id;
    command_q.push_back('{op: op, a0: a0, a1: a1, a2: a2, a3: a3, a4: a4, a5: a5});
    commands_issued++;
    id = commands_issued;
    ->command_event;
    while (commands_done < id) begin
      @(done_event);
    end
  endtask

  initial begin
    command_t command;
    forever begin
      if (command_q.size() == 0) begin
        @(command_event);
      end
      command = command_q[0];
      case (command.op)
        OP_START_BUILD: begin_build(command.a0, command.a1[0]);
        OP_GEN_SECTION: make_section(command.a0, command.a1, command.a2, command.a3, command.a4);
        OP_GEN_PLACE: place_runs(command.a0, command.a1, command.a2);
        OP_RANDOM_MERGE: make_random_merge(command.a0, command.a1[0], command.a2, command.a3, command.a4, command.a5);
        OP_SEND_MERGE: queue_merge(command.a0[0]);
        OP_SEND_SCORE: queue_score(command.a0, command.a1, command.a2, command.a3[0]);
        OP_SUBMIT: plan_beats();
        OP_FROM_CAPTURE: make_run_from_capture(command.a0);
        OP_WAIT_QUIET: settle(command.a0);
        OP_CHECK_REGISTERS: verify_registers();
        OP_WRITE: access_write(12'(command.a0), command.a1, 4'(command.a2), command.a3, command.a4, command_result);
        OP_READ: access_read(12'(command.a0), command.a1, command_result);
        OP_CHECK: expect_register(12'(command.a0), command.a1, command.a2);
        OP_COMPARE_MERGE: make_compare_merge(command.a0, command.a1);
        OP_ISLAND_MERGE: make_island_merge(command.a0, command.a1, command.a2, command.a3);
        OP_LATE_MERGE: make_late_merge(command.a0, command.a1);
        OP_ISLAND_RATE_MERGE: make_island_rate_merge(command.a0, command.a1, command.a2);
        OP_NIBBLE_MERGE: make_nibble_merge(command.a0, command.a1);
        OP_LONG_RUN: make_long_run(command.a0);
        OP_PASSED_START_MERGE: make_passed_start_merge(command.a0, command.a1, command.a2);
        default: fail("unknown bench command");
      endcase
      void'(command_q.pop_front());
      commands_done++;
      ->done_event;
    end
  end

  task automatic start_build(int runs, bit bottom);
    call(OP_START_BUILD, runs, int'(bottom));
  endtask

  task automatic gen_section(int same_prefix_pct, int dup_pct, int version_pct, int tomb_pct, int tie_pct);
    call(OP_GEN_SECTION, same_prefix_pct, dup_pct, version_pct, tomb_pct, tie_pct);
  endtask

  task automatic gen_place(int mask, int short_pct, int order_pct);
    call(OP_GEN_PLACE, mask, short_pct, order_pct);
  endtask

  task automatic build_random_merge(int runs, bit bottom, int records, int short_pct, int order_pct, int dup_pct);
    call(OP_RANDOM_MERGE, runs, int'(bottom), records, short_pct, order_pct, dup_pct);
  endtask

  task automatic build_compare_merge(int runs, int records);
    call(OP_COMPARE_MERGE, runs, records);
  endtask

  task automatic build_island_merge(int runs, int long_run, int short_pct, int pattern);
    call(OP_ISLAND_MERGE, runs, long_run, short_pct, pattern);
  endtask

  task automatic build_late_merge(int runs, int late_run);
    call(OP_LATE_MERGE, runs, late_run);
  endtask

  task automatic build_island_rate_merge(int runs, int long_run, int most_blocks);
    call(OP_ISLAND_RATE_MERGE, runs, long_run, most_blocks);
  endtask

  task automatic build_nibble_merge(int runs, int clusters);
    call(OP_NIBBLE_MERGE, runs, clusters);
  endtask

  task automatic build_long_run(int blocks);
    call(OP_LONG_RUN, blocks);
  endtask

  task automatic build_passed_start_merge(int runs, int first_blocks, int other_blocks);
    call(OP_PASSED_START_MERGE, runs, first_blocks, other_blocks);
  endtask

  task automatic send_merge(bit junk);
    call(OP_SEND_MERGE, int'(junk));
  endtask

  task automatic send_score(int cand, int next, int mode, bit junk);
    call(OP_SEND_SCORE, cand, next, mode, int'(junk));
  endtask

  task automatic submit_beats();
    call(OP_SUBMIT);
  endtask

  task automatic build_run_from_capture(int run);
    call(OP_FROM_CAPTURE, run);
  endtask

  task automatic wait_quiet(int limit = 100000);
    call(OP_WAIT_QUIET, limit);
  endtask

  task automatic check_registers();
    call(OP_CHECK_REGISTERS);
  endtask

  task automatic reg_access_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                  input int aw_delay, input int w_delay, output axi_result_t result);
    if (addr[11:2] == REG_CTRL[11:2]) begin
      ctrl_settle = 32'h7FFFFFFF;
    end
    call(OP_WRITE, int'(addr), data, int'(strb), aw_delay, w_delay);
    result = command_result;
    if (addr[11:2] == REG_CTRL[11:2]) begin
      ctrl_settle = cycle + 6;
    end
  endtask

  task automatic reg_access_read(input logic [11:0] addr, input int delay, output axi_result_t result);
    call(OP_READ, int'(addr), delay);
    result = command_result;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input logic [1:0] expected = 2'd0);
    axi_result_t result;
    reg_access_write(addr, data, strb, 0, 0, result);
    check_write(addr, data, strb, expected, result);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected = 2'd0);
    axi_result_t result;
    reg_access_read(addr, 0, result);
    if (result.aborted || result.resp !== expected) begin
      fail($sformatf("register read of %h: response %0d, expected %0d", addr, result.resp, expected));
    end
    data = result.data;
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    call(OP_CHECK, int'(addr), expected, mask);
  endtask

  // tokens at the ports from a job's first write beat to its last write beat or passed descriptor
  function automatic int job_tokens(int serial);
    int tokens;
    tokens = stat_wr[serial % 256];
    foreach (pass_job[i]) begin
      if (pass_job[i] == serial && pass_cycle[i] >= stat_first_wr[serial % 256]) begin
        tokens++;
      end
    end
    return tokens;
  endfunction

  function automatic int job_cycles(int serial);
    return stat_last_tok[serial % 256] - stat_first_wr[serial % 256] + 1;
  endfunction

  // sustained workload
  task automatic test_workload();
    int first_serial;
    int tokens;
    int cycles;
    int total_tokens;
    int total_cycles;
    power_up();
    first_serial = job_serial;

    // balanced job of every run, the last run ends in blocks that pass
    alloc_restart(20000);
    start_build(MAX_RUNS, 0);
    set_run_counts(MAX_RUNS, 512, 512);
    gen_section(25, 0, 0, 0, 0);
    set_run_counts(MAX_RUNS, 0, 256);
    gen_section(25, 0, 0, 0, 0);
    gen_place(8'hFF, 0, 0);
    send_merge(0);

    // balanced 2-run job
    start_build(2, 0);
    set_counts(1792, 1792, 0, 0, 0, 0, 0, 0);
    gen_section(25, 0, 0, 0, 0);
    set_counts(0, 256, 0, 0, 0, 0, 0, 0);
    gen_section(25, 0, 0, 0, 0);
    gen_place(8'hFF, 0, 0);
    send_merge(0);

    // skewed 1:10 job
    start_build(2, 0);
    set_counts(256, 2560, 0, 0, 0, 0, 0, 0);
    gen_section(25, 0, 0, 0, 0);
    set_counts(0, 128, 0, 0, 0, 0, 0, 0);
    gen_section(25, 0, 0, 0, 0);
    gen_place(8'hFF, 0, 0);
    send_merge(0);

    $display("FIGURE workload_start_ns %0d", int'($realtime));
    wait_quiet();
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    total_tokens = 0;
    total_cycles = 0;
    for (int j = first_serial; j < first_serial + 3; j++) begin
      tokens = job_tokens(j);
      cycles = job_cycles(j);
      $display("workload job %0d: %0d tokens in %0d cycles", j - first_serial, tokens, cycles);
      if (tokens < cycles) begin
        fail($sformatf("workload job %0d below one record a cycle: %0d tokens in %0d cycles", j - first_serial, tokens, cycles));
      end
      total_tokens += tokens;
      total_cycles += cycles;
    end
    $display("FIGURE tree_records_per_kcycle %0d", (1000 * total_tokens + total_cycles / 2) / total_cycles);
    finish_test();
  endtask

  // quiet engine after reset
  task automatic test_idle();
    logic [31:0] data;
    power_up();
    reg_read(REG_ID, data);
    reg_write(REG_CTRL, 32'h1);
    wait_until_drained();
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    tick(2000);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    if (exp_desc.size() != 0) begin
      fail("the reset descriptor was not sent");
    end
    if (job_ready !== 1'b1) begin
      fail("job_ready low in an idle engine with JOB_ENABLE set");
    end
    finish_test();
  endtask

  // pass and fetch mixes, remerge, bottom-level drops and buffer timing
  // Every run but one refills at once: the leading run holds twelve full
  // blocks with four records of each other run among its keys, and each
  // other run then supplies the remaining 124 records of its only block. The
  // job meets every condition of full rate. It is kept out of the bench's
  // list because the design misses full rate here (make full-rate-refill).
  task automatic test_refill();
    int tokens;
    int cycles;
    int misses = 0;
    string first_miss;
    power_up();
    for (int lead = 0; lead < MAX_RUNS; lead++) begin
      alloc_restart(30000);
      start_build(MAX_RUNS, 1);
      for (int r = 0; r < 8; r++) begin
        sec_count[r] = (r >= MAX_RUNS) ? 0 : (r == lead) ? 1536 : 4;
      end
      gen_section(25, 0, 0, 0, 0);
      for (int r = 0; r < 8; r++) begin
        sec_count[r] = (r >= MAX_RUNS || r == lead) ? 0 : 124;
      end
      gen_section(25, 0, 0, 0, 0);
      gen_place(8'hFF, 0, 0);
      send_merge(0);
      wait_quiet();
      tokens = job_tokens(job_serial - 1);
      cycles = job_cycles(job_serial - 1);
      $display("refill led by run %0d: %0d tokens in %0d cycles", lead, tokens, cycles);
      if (tokens < cycles) begin
        if (misses == 0) begin
          first_miss = $sformatf("refill led by run %0d: %0d tokens in %0d cycles", lead, tokens, cycles);
        end
        misses++;
      end
    end
    if (misses > 0) begin
      fail($sformatf("%0d of %0d refill jobs below full rate, first %s", misses, MAX_RUNS, first_miss));
    end
    finish_test();
  endtask

  // The DRAM buffer holds a record-block request: rd_req_ready is low for
  // five cycles after every fourth record-block request taken, and high again
  // until the next such hold. The request agent fails on any two requests
  // accepted at consecutive edges. test=backpressure runs this first;
  // test=request_stall runs it alone.
  task automatic stall_requests();
    int held;
    held = req_held;
    req_hold = 5;

    // bottom-level job of two runs, one full block each
    alloc_restart(20000);
    start_build(2, 1);
    set_counts(128, 128, 0, 0, 0, 0, 0, 0);
    gen_section(25, 0, 0, 0, 0);
    gen_place(8'hFF, 0, 0);
    send_merge(0);
    wait_quiet();

    // every run, with random ready between the holds
    req_ready_pct = 70;
    alloc_restart(20000);
    build_random_merge(MAX_RUNS, 1, 1500, 10, 0, 10);
    send_merge(0);
    wait_quiet();
    req_hold = 0;
    req_ready_pct = 100;
    $display("request stall: %0d record-block requests taken after four or more cycles held", req_held - held);
    if (req_held == held) begin
      fail("no record-block request was held for four cycles");
    end
  endtask

  task automatic test_request_stall();
    power_up();
    stall_requests();
    finish_test();
  endtask

  task automatic test_mixes();
    logic [63:0] middle;
    int long_blocks;
    int tokens;
    int cycles;
    power_up();

    // islands of overlap in a long run
    alloc_restart(30000);
    start_build(4, 0);
    set_counts(150, 0, 0, 0, 0, 0, 0, 0);
    gen_section(30, 0, 5, 5, 0);
    set_counts(200, 180, 0, 0, 0, 0, 0, 0);
    gen_section(30, 5, 5, 5, 30);
    set_counts(300, 0, 0, 0, 0, 0, 0, 0);
    gen_section(30, 0, 5, 5, 0);
    set_counts(100, 0, 120, 90, 0, 0, 0, 0);
    gen_section(30, 5, 5, 5, 30);
    set_counts(260, 0, 0, 0, 0, 0, 0, 0);
    gen_section(30, 0, 5, 5, 0);
    gen_place(8'hFF, 30, 1);
    middle = g_last[1];
    save_job_addresses();
    cap_wr.delete();
    cap_desc.delete();
    send_merge(0);
    wait_quiet();

    // merge that output again with a new run inside its range
    g_runs = 2;
    g_bottom = 0;
    g_tag = 8'(trand());
    build_run_from_capture(0);
    run_recs[1].delete();
    key_prefix = middle;
    set_counts(0, 150, 0, 0, 0, 0, 0, 0);
    gen_section(30, 0, 10, 5, 0);
    gen_place(8'h02, 20, 0);
    send_merge(0);
    wait_quiet();

    // bottom level with tombstones, shadowed versions and ties
    for (int i = 0; i < 5; i++) begin
      alloc_restart(20000);
      build_random_merge(2 + tpick(MAX_RUNS - 1), 1, 700, 20, 2, 30);
      send_merge(0);
    end
    build_random_merge(4, 0, 600, 20, 2, 20);
    send_merge(0);
    wait_quiet();

    // every node decides on every 16-bit group of the compare
    alloc_restart(20000);
    build_compare_merge(MAX_RUNS, 1500);
    send_merge(0);
    build_compare_merge(2 + tpick(MAX_RUNS - 1), 800);
    send_merge(0);
    wait_quiet();

    // neighbours in merge order that differ in one or two nibbles, at every node
    alloc_restart(30000);
    build_nibble_merge(MAX_RUNS, 6000);
    send_merge(0);
    build_nibble_merge(MAX_RUNS - 1, 2000);
    send_merge(0);
    wait_quiet();

    // each run in turn spans the job around islands of the others, with every
    // fence bit set in one of the two prefix patterns
    for (int long_run = 0; long_run < 2 * MAX_RUNS; long_run++) begin
      alloc_restart(30000);
      ret_jitter = (long_run >= MAX_RUNS) ? 30 : 0;
      ret_bubble_pct = (long_run >= MAX_RUNS) ? 30 : 0;
      ret_interleave = long_run >= MAX_RUNS;
      build_island_merge(MAX_RUNS, long_run % MAX_RUNS, 50, long_run % 2);
      send_merge(0);
      wait_quiet();
    end
    ret_jitter = 0;
    ret_bubble_pct = 0;
    ret_interleave = 0;

    // each run in turn holds the last keys and waits with a full buffer
    for (int late_run = 0; late_run < MAX_RUNS; late_run++) begin
      alloc_restart(30000);
      build_late_merge(MAX_RUNS, late_run);
      send_merge(0);
      wait_quiet();
    end

    // islands of full blocks, with up to six passed blocks of the long run
    // between them, merge at full rate; with seven in a row the long run's
    // next fetch is decided too late, which the interface allows
    if (!$value$plusargs("long_blocks=%d", long_blocks)) begin
      long_blocks = 7;
    end
    for (int most = 2; most <= long_blocks; most++) begin
      for (int long_run = 1; long_run < MAX_RUNS; long_run++) begin
        alloc_restart(30000);
        build_island_rate_merge(MAX_RUNS, long_run, most);
        send_merge(0);
        wait_quiet();
        tokens = job_tokens(job_serial - 1);
        cycles = job_cycles(job_serial - 1);
        if (tokens < cycles) begin
          fail($sformatf("islands around run %0d with up to %0d long-run blocks between them: %0d tokens in %0d cycles",
                         long_run, most, tokens, cycles));
        end
      end
    end

    // a passed first block ahead of full fetched blocks keeps full rate, in
    // two-run jobs of one to four fetched blocks a run and at every larger
    // fan-in
    for (int shape = 0; shape < 16 + MAX_RUNS - 2; shape++) begin
      alloc_restart(30000);
      if (shape < 16) begin
        build_passed_start_merge(2, 1 + shape / 4, 1 + shape % 4);
      end else begin
        build_passed_start_merge(shape - 13, 2, 2);
      end
      send_merge(0);
      wait_quiet();
      tokens = job_tokens(job_serial - 1);
      cycles = job_cycles(job_serial - 1);
      if (tokens < cycles) begin
        fail($sformatf("a job of %0d runs that opens with a passed block: %0d tokens in %0d cycles", g_runs, tokens, cycles));
      end
    end

    // a run of 256 blocks, the most a job takes, passes whole
    alloc_restart(33000);
    build_long_run(256);
    send_merge(0);
    wait_quiet();

    // one run above bottom level passes whole
    alloc_restart(10000);
    start_build(1, 0);
    set_counts(600, 0, 0, 0, 0, 0, 0, 0);
    gen_section(30, 0, 10, 5, 0);
    gen_place(8'h01, 20, 1);
    send_merge(0);

    // a first record with key zero leaves the filter
    start_build(2, 1);
    run_recs[0].push_back(new_record(128'd0, 0));
    set_counts(100, 100, 0, 0, 0, 0, 0, 0);
    gen_section(30, 20, 10, 20, 30);
    gen_place(8'h03, 0, 0);
    send_merge(0);
    wait_quiet();

    // return latency sweep, so returns land in each cycle around an empty buffer
    for (int latency = 33; latency <= 72; latency++) begin
      ret_latency = latency;
      alloc_restart(2000);
      start_build(1 + latency % 2, 1);
      set_counts(100 + tpick(150), latency % 2 ? 40 : 0, 0, 0, 0, 0, 0, 0);
      gen_section(30, 0, 0, 0, 0);
      gen_place(8'h03, 0, 0);
      send_merge(0);
      wait_quiet();
    end
    ret_latency = 32;
    finish_test();
  endtask

  // replay of the reference model's cases
  logic [127:0] case_job [0:4095];
  logic [257:0] case_wr [0:32767];
  logic [65:0] case_desc [0:4095];
  logic [31:0] case_counts [0:2];

  task automatic run_case(string dir);
    int fd;
    int wr_start;
    int desc_start;
    logic [31:0] records;
    fd = $fopen({dir, "/counts.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s not found", dir));
      return;
    end
    $fclose(fd);
    case_counts[0] = '0;
    case_counts[1] = '0;
    case_counts[2] = '0;
    $readmemh({dir, "/counts.hex"}, case_counts);
    if (case_counts[0] > 4096 || case_counts[1] > 32768 || case_counts[2] > 4096) begin
      fail($sformatf("case %s is larger than the bench holds", dir));
      return;
    end
    for (int i = 0; i < MEM_WORDS; i++) begin
      mem[i] = '0;
    end
    $readmemh({dir, "/dram.hex"}, mem);
    $readmemh({dir, "/job.hex"}, case_job, 0, case_counts[0] - 1);
    if (case_counts[1] > 0) begin
      $readmemh({dir, "/wr.hex"}, case_wr, 0, case_counts[1] - 1);
    end
    if (case_counts[2] > 0) begin
      $readmemh({dir, "/desc.hex"}, case_desc, 0, case_counts[2] - 1);
    end

    both_reset(16);
    wr_start = wr_store.size();
    desc_start = desc_store.size();
    for (int i = 0; i < case_counts[0]; i++) begin
      sub_beats.push_back(case_job[i]);
    end
    submit_beats();

    // the bench reference and the case must agree before the design is judged
    if (wr_store.size() - wr_start != case_counts[1] || desc_store.size() - desc_start != case_counts[2]) begin
      fail($sformatf("case %s: bench reference gives %0d write beats and %0d descriptors, the case %0d and %0d",
                     dir, wr_store.size() - wr_start, desc_store.size() - desc_start, case_counts[1], case_counts[2]));
    end
    for (int i = 0; i < case_counts[1] && wr_start + i < wr_store.size(); i++) begin
      if (wr_store[wr_start + i] !== case_wr[i]) begin
        fail($sformatf("case %s write beat %0d: case %h, bench reference %h", dir, i, case_wr[i], wr_store[wr_start + i]));
        break;
      end
    end
    for (int i = 0; i < case_counts[2] && desc_start + i < desc_store.size(); i++) begin
      if (desc_store[desc_start + i] !== case_desc[i]) begin
        fail($sformatf("case %s descriptor %0d: case %h, bench reference %h", dir, i, case_desc[i], desc_store[desc_start + i]));
        break;
      end
    end
    wait_quiet();
    reg_check(REG_RECORDS_OUT, case_counts[1]);
    check_registers();
    $display("case %s: %0d job beats, %0d write beats, %0d descriptors", dir, case_counts[0], case_counts[1], case_counts[2]);
  endtask

  task automatic test_cases();
    string dir;
    if (!$value$plusargs("cases=%s", dir)) begin
      dir = (MAX_RUNS > 6) ? $sformatf("tests/cases/runs%0d", MAX_RUNS) : "tests/cases";
    end
    power_up();
    run_case({dir, "/merge_mixed"});
    run_case({dir, "/merge_bottom"});
    run_case({dir, "/score_basic"});
    run_case({dir, "/remerge"});
    finish_test();
  endtask

  // range scorer
  task automatic test_score();
    power_up();
    alloc_restart(4000);
    send_score(10, 20, 0, 0);
    wait_quiet();
    reg_check(REG_SCORE, score_exp);
    send_score(64, 64, 0, 1);
    wait_quiet();
    reg_check(REG_SCORE, score_exp);
    send_score(64, 64, 1, 0);
    send_score(5, 0, 0, 0);
    wait_quiet();
    reg_check(REG_SCORE, score_exp);
    send_score(1, 64, 2, 0);
    send_score(64, 64, 2, 1);
    wait_quiet();
    reg_check(REG_SCORE, score_exp);
    send_score(64, 64, 3, 0);
    wait_quiet();
    reg_check(REG_SCORE, score_exp);
    send_score(2, 2, 4, 0);
    send_score(30, 1, 1, 0);
    send_score(64, 0, 0, 0);
    wait_quiet();
    reg_check(REG_SCORE, score_exp);
    for (int i = 0; i < 6; i++) begin
      alloc_restart(200);
      send_score(1 + tpick(64), tpick(65), tpick(4), tchance(50));
      wait_quiet();
      reg_check(REG_SCORE, score_exp);
    end
    finish_test();
  endtask

  // return port: stale, excess, fence pacing and interleaving
  function automatic void inject_beat(logic [2:0] epoch, logic [4:0] stream);
    beat_t beat;
    beat.ready = cycle;
    beat.seq = ret_seq++;
    beat.generation = dram_generation;
    beat.tag = {epoch, stream};
    beat.data = {trand64(), trand64(), trand64(), trand64()};
    ret_q[stream].push_back(beat);
  endfunction

  task automatic wait_first_request();
    int start;
    start = cycle;
    while (!epoch_fixed) begin
      @(posedge core_clk);
      if (cycle - start > 5000) begin
        fail("job issued no read request");
        return;
      end
    end
  endtask

  task automatic test_returns();
    logic [127:0] beats [$];
    power_up();

    // cut a job with reads in flight, then retry it under the same tag
    alloc_restart(20000);
    ret_latency = 300;
    build_random_merge(3, 1, 500, 10, 0, 10);
    send_merge(0);
    beats = last_beats;
    wait_first_request();
    tick(40);
    core_reset(8);
    ret_latency = 32;
    wait_until_drained();
    sub_beats = beats;
    submit_beats();
    wait_quiet();

    // old epochs and unrequested streams while a job runs
    alloc_restart(20000);
    build_random_merge(2, 1, 900, 10, 0, 10);
    send_merge(0);
    wait_first_request();
    for (int i = 0; i < 12; i++) begin
      tick(tpick(20));
      inject_beat(3'(epoch_lo + 1 + tpick(7)), 5'(i % 2 == 0 ? tpick(2) : 8 + tpick(2)));
    end
    inject_beat(3'(epoch_lo), 5'd5);
    inject_beat(3'(epoch_lo), 5'd6);
    inject_beat(3'(epoch_lo), 5'd7);
    inject_beat(3'(epoch_lo), 5'd13);
    inject_beat(3'(epoch_lo), 5'd14);
    inject_beat(3'(epoch_lo), 5'd15);
    inject_beat(3'(epoch_lo), 5'd16);
    inject_beat(3'(epoch_lo), 5'd17);
    inject_beat(3'(epoch_lo), 5'd20);
    inject_beat(3'(epoch_lo), 5'd31);
    wait_quiet();

    // beats beyond the last request of a stream
    alloc_restart(20000);
    build_random_merge(2, 1, 500, 10, 0, 10);
    extra_after_last[0] = 2;
    extra_after_last[8] = 1;
    extra_after_last[9] = 3;
    send_merge(0);
    wait_quiet();
    send_score(20, 30, 0, 0);
    extra_after_last[16] = 1;
    extra_after_last[17] = 2;
    wait_quiet();
    set_defaults();

    // long fence tables returned back to back, then with jitter
    for (int pass = 0; pass < 2; pass++) begin
      alloc_restart(40000);
      start_build(4, 0);
      set_counts(1200, 0, 0, 0, 0, 0, 0, 0);
      gen_section(10, 0, 0, 0, 0);
      set_counts(300, 200, 0, 0, 0, 0, 0, 0);
      gen_section(10, 0, 0, 0, 0);
      set_counts(2500, 0, 0, 0, 0, 0, 0, 0);
      gen_section(10, 0, 0, 0, 0);
      set_counts(200, 0, 150, 0, 0, 0, 0, 0);
      gen_section(10, 0, 0, 0, 0);
      set_counts(3000, 0, 0, 0, 0, 0, 0, 0);
      gen_section(10, 0, 0, 0, 0);
      set_counts(100, 0, 0, 300, 0, 0, 0, 0);
      gen_section(10, 0, 0, 0, 0);
      gen_place(8'hFF, 60, 0);
      if (pass == 1) begin
        ret_jitter = 24;
        ret_bubble_pct = 30;
      end
      send_merge(0);
      wait_quiet();
    end
    set_defaults();

    // streams interleaved beat by beat
    ret_interleave = 1;
    ret_jitter = 16;
    alloc_restart(20000);
    build_random_merge(5, 1, 1200, 20, 1, 20);
    send_merge(0);
    send_score(40, 40, 1, 0);
    build_random_merge(3, 0, 800, 20, 1, 10);
    send_merge(0);
    wait_quiet();
    set_defaults();

    // old epochs and beats past the last request on the streams of runs 6 and 7
    if (MAX_RUNS > 6) begin
      alloc_restart(20000);
      build_random_merge(MAX_RUNS, 1, 1200, 10, 0, 10);
      extra_after_last[MAX_RUNS - 1] = 2;
      extra_after_last[8 + MAX_RUNS - 1] = 1;
      send_merge(0);
      wait_first_request();
      for (int i = 0; i < 8; i++) begin
        tick(tpick(20));
        inject_beat(3'(epoch_lo + 1 + tpick(7)), 5'((i % 2 == 0 ? 6 : 14) + tpick(2)));
      end
      wait_quiet();
      set_defaults();
    end
    finish_test();
  endtask

  // job queue rules
  task automatic test_malformed();
    logic [127:0] good [$];
    logic [127:0] beat;
    logic [31:0] data;
    power_up();
    alloc_restart(20000);

    // beats that are not headers between jobs
    for (int kind = 0; kind < 16; kind++) begin
      if (kind != 1 && kind != 4) begin
        beat = {4'(kind), trand(), trand(), trand(), 28'(trand())};
        sub_beats.push_back(beat);
      end
    end
    submit_beats();

    // malformed headers
    sub_beats.push_back(beat_merge_header(0, 8'(trand()), 0));
    sub_beats.push_back(beat_merge_header(MAX_RUNS + 1, 8'(trand()), 1));
    sub_beats.push_back(beat_merge_header(MAX_RUNS + 2, 8'(trand()), 0));
    sub_beats.push_back(beat_merge_header(MAX_RUNS + 3, 8'(trand()), 1));
    sub_beats.push_back(beat_merge_header(15, 8'(trand()), 0));
    sub_beats.push_back(beat_score_header(8'(trand()), 0, 3, 48'h1000, 48'h2000));
    sub_beats.push_back(beat_score_header(8'(trand()), 65, 3, 48'h1000, 48'h2000));
    sub_beats.push_back(beat_score_header(8'(trand()), 127, 3, 48'h1000, 48'h2000));
    sub_beats.push_back(beat_score_header(8'(trand()), 5, 65, 48'h1000, 48'h2000));
    sub_beats.push_back(beat_score_header(8'(trand()), 5, 127, 48'h1000, 48'h2000));
    submit_beats();
    wait_quiet();

    // a bad beat at every place of a three-run job
    build_random_merge(3, 0, 300, 10, 0, 10);
    good.push_back(beat_merge_header(g_runs, g_tag, g_bottom));
    for (int r = 0; r < 3; r++) begin
      good.push_back(beat_run_address(r, g_blocks[r], g_fence_addr[r], g_block_addr[r]));
      good.push_back(beat_run_last(r, g_last[r]));
    end
    for (int place = 1; place < 7; place++) begin
      for (int fault = 0; fault < 4; fault++) begin
        for (int i = 0; i < 7; i++) begin
          beat = good[i];
          if (i == place) begin
            case (fault)
              0: beat[127:124] = (place % 2 == 1) ? 4'd3 : 4'd2;
              1: beat[122:120] = beat[122:120] + 3'(1 + tpick(7));
              2: beat[127:124] = tchance(50) ? 4'd1 : 4'd4;
              default: begin
                if (place % 2 == 1) begin
                  beat[112:104] = (place == 3) ? 9'd257 : (place == 5) ? 9'h1FF : 9'd0;
                end else begin
                  beat[127:124] = 4'(5 + tpick(11));
                end
              end
            endcase
          end
          sub_beats.push_back(beat);
        end
        submit_beats();
      end
      wait_quiet();
    end

    // a job offered while one runs waits for the job end
    desc_hold_end = 1;
    build_random_merge(2, 1, 300, 10, 0, 10);
    send_merge(0);
    send_score(10, 10, 0, 0);
    sub_beats.push_back(beat_merge_header(0, 8'(trand()), 0));
    submit_beats();
    while (exp_desc.size() != 1 || !in_flight) begin
      @(posedge core_clk);
    end
    tick(300);
    reg_check(REG_STATUS, {16'd0, last_tag, 7'd0, 1'b1});
    desc_hold_end = 0;
    wait_quiet();

    // reserved bits and address bits 4:0 set
    build_random_merge(3, 0, 400, 10, 1, 10);
    send_merge(1);
    send_score(20, 20, 0, 1);
    wait_quiet();

    // seven and eight runs, then a bad beat at each place of the last run
    if (MAX_RUNS > 6) begin
      build_random_merge(MAX_RUNS - 1, 1, 400, 10, 0, 10);
      send_merge(0);
      build_random_merge(MAX_RUNS, 0, 400, 10, 1, 10);
      send_merge(1);
      good.delete();
      good.push_back(beat_merge_header(g_runs, g_tag, g_bottom));
      for (int r = 0; r < g_runs; r++) begin
        good.push_back(beat_run_address(r, g_blocks[r], g_fence_addr[r], g_block_addr[r]));
        good.push_back(beat_run_last(r, g_last[r]));
      end
      for (int place = 2 * MAX_RUNS - 1; place <= 2 * MAX_RUNS; place++) begin
        for (int fault = 0; fault < 3; fault++) begin
          foreach (good[i]) begin
            beat = good[i];
            if (i == place) begin
              case (fault)
                0: beat[127:124] = (place % 2 == 1) ? 4'd3 : 4'd2;
                1: beat[122:120] = beat[122:120] + 3'(1 + tpick(7));
                default: begin
                  if (place % 2 == 1) begin
                    beat[112:104] = tchance(50) ? 9'd0 : 9'd257;
                  end else begin
                    beat[127:124] = tchance(50) ? 4'd1 : 4'd4;
                  end
                end
              endcase
            end
            sub_beats.push_back(beat);
          end
          submit_beats();
        end
        wait_quiet();
      end
    end
    finish_test();
  endtask

  // random backpressure everywhere
  task automatic test_backpressure();
    power_up();
    stall_requests();
    ret_interleave = 1;
    ret_jitter = 40;
    ret_bubble_pct = 20;
    job_gap_pct = 30;
    b_ready_pct = 50;
    r_ready_pct = 50;
    req_ready_pct = 10;
    alloc_restart(30000);
    start_build(MAX_RUNS, 1);
    set_run_counts(MAX_RUNS, 400, 700);
    gen_section(30, 10, 10, 10, 20);
    gen_place(8'hFF, 30, 0);
    send_merge(0);
    wait_quiet();
    for (int i = 0; i < 12; i++) begin
      req_ready_pct = 30 + tpick(60);
      wr_ready_pct = 20 + tpick(70);
      desc_ready_pct = 20 + tpick(70);
      alloc_restart(20000);
      if (i % 4 == 3) begin
        send_score(1 + tpick(64), tpick(65), tpick(4), 0);
      end else begin
        build_random_merge(2 + tpick(MAX_RUNS - 1), tchance(50), 500 + tpick(500), 25, 1, 20);
        send_merge(0);
      end
      if (i % 2 == 1) begin
        wait_quiet();
        check_registers();
      end
    end
    set_defaults();
    wait_quiet();

    // descriptors held while a job of five rebuilt blocks ends, so that its
    // job end meets a full descriptor queue
    desc_hold = 1;
    start_build(2, 0);
    set_counts(300, 290, 0, 0, 0, 0, 0, 0);
    gen_section(30, 0, 0, 0, 0);
    gen_place(8'h03, 0, 0);
    send_merge(0);
    while (exp_wr.size() > 0 || !in_flight) begin
      @(posedge core_clk);
    end
    tick(200);
    desc_hold = 0;
    wait_quiet();
    check_registers();
    finish_test();
  endtask

  // core reset alone
  task automatic test_reset_core();
    logic [127:0] sequence_beats [$];
    int points;
    int serial;
    int step;
    power_up();

    // from idle, with a job beat offered in the first cycle after release
    wait_until_drained();
    fork
      core_reset(8);
      begin
        tick(6);
        alloc_restart(20000);
        build_random_merge(2, 1, 300, 10, 0, 10);
        send_merge(0);
      end
    join
    wait_quiet();

    // from idle, with a job taken late in the drain window, so that its first
    // read request waits only for the end of the window
    wait_until_drained();
    core_reset(8);
    tick(700);
    alloc_restart(20000);
    build_random_merge(2, 0, 300, 10, 0, 10);
    send_merge(0);
    wait_quiet();

    // in mid-traffic, the cut job's returns are taken while no job is queued
    ret_latency = 120;
    build_random_merge(3, 1, 600, 10, 0, 10);
    send_merge(0);
    while (stat_wr[(job_serial - 1) % 256] < 20) begin
      @(posedge core_clk);
    end
    core_reset(8);
    ret_latency = 32;
    wait_until_drained();
    if (!dram_empty()) begin
      fail("returns of the cut job were not taken");
    end
    build_random_merge(2, 0, 400, 10, 0, 10);
    send_merge(0);
    wait_quiet();

    // at every beat of a write block
    if (!$value$plusargs("reset_points=%d", points)) begin
      points = 128;
    end
    step = 128 / points;
    alloc_restart(4000);
    start_build(1, 1);
    set_counts(150, 0, 0, 0, 0, 0, 0, 0);
    gen_section(30, 0, 0, 0, 0);
    gen_place(8'h01, 0, 0);
    send_merge(0);
    for (int k = 0; k < 128; k += step) begin
      serial = job_serial - 1;
      while (stat_wr[serial % 256] < k + 1) begin
        @(posedge core_clk);
      end
      fork
        core_reset(8);
        begin
          tick(6);
          alloc_restart(4000);
          if (k + step < 128) begin
            start_build(1 + k % 2, 1);
            set_counts(150, (k % 2 == 1) ? 150 : 0, 0, 0, 0, 0, 0, 0);
            gen_section(30, 0, 0, 0, 0);
            gen_place(8'h03, 0, 0);
          end else begin
            start_build(2, 0);
            set_counts(300, 0, 0, 0, 0, 0, 0, 0);
            gen_section(30, 0, 0, 0, 0);
            set_counts(100, 100, 0, 0, 0, 0, 0, 0);
            gen_section(30, 0, 0, 0, 0);
            set_counts(500, 0, 0, 0, 0, 0, 0, 0);
            gen_section(30, 0, 0, 0, 0);
            gen_place(8'h03, 40, 0);
          end
          send_merge(0);
          sequence_beats = last_beats;
        end
      join
    end

    // at every descriptor of a sequence
    for (int k = 0; k < 64; k++) begin
      serial = job_serial - 1;
      while (stat_desc[serial % 256] < k + 1 && (in_flight || job_q.size() > 0 || exp_desc.size() > 0)) begin
        @(posedge core_clk);
      end
      if (stat_desc[serial % 256] < k + 1) begin
        break;
      end
      fork
        core_reset(8);
        begin
          tick(6);
          sub_beats = sequence_beats;
          submit_beats();
        end
      join
    end
    wait_quiet();

    // a clean job after the last cut
    alloc_restart(8000);
    build_random_merge(4, 1, 500, 10, 1, 20);
    send_merge(0);
    finish_test();
  endtask

  // register reset alone
  task automatic test_reset_reg();
    axi_result_t result;
    logic [31:0] data;
    power_up();
    alloc_restart(30000);

    // give SCORE and EVENTS a value to lose
    send_score(20, 20, 0, 0);
    wait_quiet();
    reg_check(REG_SCORE, score_exp);

    // a running job keeps running through register resets
    wr_ready_pct = 50;
    build_random_merge(3, 1, 2500, 10, 1, 20);
    send_merge(0);
    build_random_merge(2, 0, 1500, 10, 1, 20);
    send_merge(0);
    while (cnt[6] < 100) begin
      @(posedge core_clk);
    end
    reg_write(REG_CTRL, 32'h0);
    reg_reset(8);
    reg_check(REG_CTRL, 32'h1);
    reg_check(REG_SCORE, 32'h0);

    // at every core cycle of a write and of a read
    for (int offset = 0; offset < 16; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 0) begin
          axi_wr_q.push_back('{addr: REG_CTRL, data: 32'h0, strb: 4'hF, aw_delay: 0, w_delay: 0});
        end else begin
          axi_rd_q.push_back('{addr: REG_ID, delay: 0});
        end
        tick(offset);
        fork
          reg_reset(8);
          begin
            tick(6);
            while (axi_wr_results.size() > 0) begin
              void'(axi_wr_results.pop_front());
            end
            while (axi_rd_results.size() > 0) begin
              void'(axi_rd_results.pop_front());
            end
          end
        join
        reg_check(REG_CTRL, 32'h1);
        reg_write(REG_CTRL, 32'h0);
        reg_check(REG_CTRL, 32'h0);
        reg_write(REG_CTRL, 32'h1);
      end
    end
    reg_check(REG_SCORE, 32'h0);
    wr_ready_pct = 100;
    wait_quiet();
    check_registers();

    // an access in the first reg_clk cycle after release
    fork
      reg_reset(8);
      begin
        tick(5);
        reg_write(REG_CTRL, 32'h0);
      end
    join
    reg_check(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    send_score(10, 10, 1, 0);
    finish_test();
  endtask

  // both resets together
  task automatic test_reset_both();
    power_up();
    for (int round = 0; round < 3; round++) begin
      // start every round from epoch 0, so the cut job and the next share epoch 1
      if (round > 0) begin
        both_reset(8);
        wait_until_drained();
        check_registers();
      end
      alloc_restart(30000);
      wr_ready_pct = (round == 1) ? 40 : 100;
      build_random_merge(4, 1, 2000, 10, 0, 10);
      send_merge(0);
      while (stat_wr[(job_serial - 1) % 256] < 300 + 200 * round) begin
        @(posedge core_clk);
      end
      if (round == 2) begin
        axi_rd_q.push_back('{addr: REG_RECORDS_OUT, delay: 0});
      end
      ret_freeze = 1;
      fork
        both_reset(8);
        begin
          tick(6);
          while (axi_rd_results.size() > 0) begin
            void'(axi_rd_results.pop_front());
          end
          build_random_merge(3, 1, 600, 10, 0, 10);
          send_merge(0);
        end
      join
      wr_ready_pct = 100;
      tick(600 + 100 * round);
      ret_freeze = 0;
      wait_quiet();
      check_registers();
    end
    finish_test();
  endtask

  // register map and access rules
  task automatic test_registers();
    logic [31:0] data;
    axi_result_t result;
    axi_result_t read_result;
    int done_seen [$];
    int done_offset [$];
    int offsets [$];
    int clear_cycle;
    int base;
    int low;
    int high;
    int serial;
    power_up();

    // reset values and the map
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_CTRL, 32'h1);
    reg_check(REG_STATUS, 32'h0);
    reg_check(REG_EVENTS, 32'h0);
    for (int i = 4; i <= 14; i++) begin
      reg_check(12'(4 * i), 32'h0);
    end
    reg_check(REG_SCORE, 32'h0);
    offsets = '{12'h03C, 12'h044, 12'h048, 12'h080, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
    foreach (offsets[i]) begin
      reg_read(12'(offsets[i]), data, 2'd2);
      if (data !== 32'd0) begin
        fail($sformatf("unmapped read of %h returned %h", offsets[i], data));
      end
      reg_write(12'(offsets[i]), '1, 4'hF, 2'd2);
    end
    reg_check(REG_CTRL, 32'h1);
    reg_check(REG_EVENTS, 32'h0);

    // address bits 1:0 are ignored
    reg_check(12'h003, ID_VALUE);
    reg_write(12'h006, 32'h0);
    reg_check(12'h005, 32'h0);
    reg_write(12'h005, 32'h1);
    reg_check(REG_CTRL, 32'h1);

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, '1);
    reg_write(REG_JOBS, 32'h1234);
    reg_write(REG_SCORE, '1);
    reg_write(REG_RECORDS_OUT, '1);
    check_registers();

    // write strobes and JOB_ENABLE
    reg_write(REG_CTRL, 32'h0, 4'h0);
    reg_check(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h0, 4'hE);
    reg_check(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'hFFFFFF00, 4'h1);
    reg_check(REG_CTRL, 32'h0);
    alloc_restart(20000);
    build_random_merge(2, 1, 300, 10, 0, 10);
    send_merge(0);
    tick(300);
    if (drv_job_q.size() != 5) begin
      fail("a job was taken while JOB_ENABLE was 0");
    end
    reg_write(REG_CTRL, 32'h1, 4'h1);
    wait_quiet();
    check_registers();

    // W1C, with strobes
    reg_write(REG_EVENTS, 32'h0);
    reg_check(REG_EVENTS, {27'd0, ev_exp}, ~{27'd0, ev_dc});
    reg_write(REG_EVENTS, 32'h1F, 4'h0);
    reg_check(REG_EVENTS, {27'd0, ev_exp}, ~{27'd0, ev_dc});
    clear_events();
    reg_check(REG_EVENTS, 32'h0);

    // a job end at and around the edge of a W1C write
    for (int offset = -12; offset <= 12; offset++) begin
      desc_hold = 1;
      send_score(1, 0, 0, 0);
      while (!(exp_desc.size() == 1 && desc_valid === 1'b1)) begin
        @(posedge core_clk);
      end
      clear_events();
      fork
        begin
          tick(offset < 0 ? -offset : 0);
          reg_access_write(REG_EVENTS, 32'h1, 4'hF, 0, 0, result);
          clear_cycle = write_taken_cycle;
        end
        begin
          tick(offset > 0 ? offset : 0);
          desc_hold = 0;
        end
      join
      wait_quiet();
      reg_read(REG_EVENTS, data);
      done_seen.push_back(int'(data[0]));
      done_offset.push_back(job_end_cycle - clear_cycle);
      clear_events();
    end
    foreach (done_seen[i]) begin
      foreach (done_seen[j]) begin
        if (done_offset[i] < done_offset[j] && done_seen[i] > done_seen[j]) begin
          fail($sformatf("EVENTS.DONE kept for a job end %0d cycles from the W1C write but cleared for one %0d cycles from it", done_offset[i], done_offset[j]));
        end
      end
      if (i > 0 && done_seen[i] != done_seen[i - 1]) begin
        $display("W1C sweep: DONE cleared for a job end %0d cycles after the write and kept for one %0d cycles after it", done_offset[i - 1], done_offset[i]);
      end
    end
    if (done_seen[0] != 0 || done_seen[done_seen.size() - 1] != 1) begin
      fail("the W1C sweep did not span the job end");
    end

    // a read and a write of one register at the same edge
    reg_write(REG_CTRL, 32'h1);
    axi_wr_q.push_back('{addr: REG_CTRL, data: 32'h0, strb: 4'hF, aw_delay: 0, w_delay: 0});
    axi_rd_q.push_back('{addr: REG_CTRL, delay: 0});
    while (axi_wr_results.size() == 0 || axi_rd_results.size() == 0) begin
      @(posedge core_clk);
    end
    result = axi_wr_results.pop_front();
    read_result = axi_rd_results.pop_front();
    if (aw_cycle != ar_cycle || w_cycle != ar_cycle) begin
      fail("the read and the write were not taken at one edge");
    end
    if (read_result.data !== 32'h1) begin
      fail($sformatf("read at the edge of a write returned %h, expected the old value 1", read_result.data));
    end
    ctrl_enable = 0;
    ctrl_settle = cycle + 6;
    reg_check(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h1);

    // address and data of a write in either order
    reg_access_write(REG_CTRL, 32'h0, 4'hF, 3, 0, result);
    reg_check(REG_CTRL, 32'h0);
    reg_access_write(REG_CTRL, 32'h1, 4'hF, 0, 4, result);
    reg_check(REG_CTRL, 32'h1);
    reg_access_write(REG_CTRL, 32'h0, 4'hF, 6, 1, result);
    reg_check(REG_CTRL, 32'h0);
    reg_access_write(REG_CTRL, 32'h1, 4'h1, 1, 7, result);
    reg_check(REG_CTRL, 32'h1);
    ctrl_enable = 1;

    // counter reads while records leave, then a clear
    start_build(3, 1);
    set_run_counts(3, 500, 500);
    gen_section(30, 0, 0, 20, 30);
    gen_place(8'hFF, 0, 0);
    send_merge(0);
    serial = job_serial - 1;

    // fail a job too short for the reads and the clear below, which would otherwise wait for records that never leave
    if (job_q.size() == 0 || job_q[$].wr_count < 600) begin
      fail("the counter job writes too few records to read and clear its counters while it runs");
    end
    wr_cycles.delete();
    base = cnt[6];
    while (stat_wr[serial % 256] < 100) begin
      @(posedge core_clk);
    end
    reg_check(REG_STATUS, {16'd0, last_tag, 7'd0, 1'b1});
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_RECORDS_OUT, data);
      low = base;
      high = base;
      foreach (wr_cycles[k]) begin
        if (wr_cycles[k] < ar_cycle - 2) begin
          low++;
        end
        if (wr_cycles[k] <= ar_cycle + 2) begin
          high++;
        end
      end
      if (data < low || data > high) begin
        fail($sformatf("RECORDS_OUT read while counting gave %0d, expected %0d to %0d", data, low, high));
      end
      tick(tpick(20));
    end
    while (stat_wr[serial % 256] < 300) begin
      @(posedge core_clk);
    end
    wr_cycles.delete();
    reg_access_write(REG_CTRL, 32'h3, 4'hF, 0, 0, result);
    clear_cycle = write_taken_cycle;
    wait_quiet();
    reg_read(REG_RECORDS_OUT, data);
    low = 0;
    high = 0;
    foreach (wr_cycles[i]) begin
      if (wr_cycles[i] > clear_cycle + 6) begin
        low++;
      end
      if (wr_cycles[i] >= clear_cycle - 2) begin
        high++;
      end
    end
    if (data < low || data > high) begin
      fail($sformatf("RECORDS_OUT %0d after a clear while counting, expected %0d to %0d", data, low, high));
    end
    reg_check(REG_JOBS, 32'h1);
    reg_write(REG_CTRL, 32'h3);
    reg_check(REG_CTRL, 32'h1);
    check_registers();

    // every counter against mixed traffic
    build_random_merge(4, 0, 800, 20, 3, 20);
    send_merge(0);
    wait_first_request();
    inject_beat(3'(epoch_lo + 3), 5'd0);
    inject_beat(3'(epoch_lo), 5'd7);
    sub_beats.push_back({4'd2, 124'd0});
    sub_beats.push_back(beat_merge_header(12, 8'h5A, 0));
    submit_beats();
    build_random_merge(3, 1, 600, 20, 3, 30);
    send_merge(0);
    send_score(8, 8, 0, 0);
    finish_test();
  endtask

  initial begin
    int seed;
    for (int i = 0; i < MEM_WORDS; i++) begin
      mem[i] = '0;
    end
    for (int s = 0; s < 32; s++) begin
      outstanding[s] = 0;
      extra_after_last[s] = 0;
    end
    for (int i = 4; i <= 14; i++) begin
      cnt[i] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
    void'($value$plusargs("watchdog=%d", watchdog_limit));
    if ($value$plusargs("seed=%d", seed)) begin
      test_rng = test_rng ^ (64'(seed) * 64'h2545F4914F6CDD1D);
      agent_rng = agent_rng ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    end
    set_defaults();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "mixes": test_mixes();
      "refill": test_refill();
      "request_stall": test_request_stall();
      "cases": test_cases();
      "score": test_score();
      "returns": test_returns();
      "malformed": test_malformed();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "registers": test_registers();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $fatal(1, "unknown test");
      end
    endcase
  end
