module cme_reader
  import cme_pkg::*;
#(
  parameter int RUNS = 8
) (
  input  logic clk,
  input  logic clk_on,
  input  logic clk_free,
  input  logic rst,
  input  logic power_rst,
  input  logic scan_en,
  input  logic merge_start,
  input  logic score_start,
  input  logic [3:0] job_runs,
  input  logic [RUNS-1:0][47:0] run_fence_addr,
  input  logic [RUNS-1:0][47:0] run_block_addr,
  input  logic [RUNS-1:0][8:0] run_blocks,
  input  logic [47:0] cand_addr,
  input  logic [47:0] next_addr,
  input  logic [6:0] cand_count,
  input  logic [6:0] next_count,
  output logic rd_req_valid,
  input  logic rd_req_ready,
  output logic [63:0] rd_req_data,
  input  logic rd_ret_valid,
  output logic rd_ret_ready,
  input  logic [255:0] rd_ret_data,
  input  logic [7:0] rd_ret_tag,
  output logic [255:0] return_data,
  output logic fence_offer,
  output logic fence_valid,
  output logic [2:0] fence_run,
  input  logic [RUNS-1:0] fence_ready,
  input  logic fetch_valid,
  input  logic [2:0] fetch_run,
  input  logic [7:0] fetch_block,
  output logic [RUNS-1:0][2:0] fetch_space,
  output logic [RUNS-1:0] data_offer,
  output logic [RUNS-1:0] data_valid,
  input  logic [RUNS-1:0] data_ready,
  input  logic [RUNS-1:0] slot_free,
  output logic table_valid,
  output logic table_select,
  output logic count_stale,
  output logic count_excess,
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

  localparam int STREAMS = 18;
  localparam int SLOTS = 64;
  localparam int REQUEST_BEATS = 16;

  // Blocks go out in 8-beat requests, so a refill of one run holds the return port for
  // half as long and the busy run of a skewed job keeps 16 more slots of slack.
  localparam int BLOCK_BEATS = 8;

  // epoch, reset only by the power-up reset
  logic [2:0] epoch;
  logic rst_seen;

  always_ff @(posedge unit_clk) begin
    rst_seen <= rst;
    if (power_rst) begin
      epoch <= '0;
    end else if (rst && !rst_seen || merge_start || score_start) begin
      epoch <= epoch + 3'd1;
    end
  end

  // drain window
  logic [10:0] drain_count;
  logic drain;

  assign drain = drain_count != '0;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      drain_count <= 11'(DRAIN_CYCLES);
    end else if (drain) begin
      drain_count <= drain_count - 11'd1;
    end
  end

  // return stage, two entries behind the port
  logic [1:0] entry_valid;
  logic [1:0][7:0] entry_tag;
  logic [1:0][255:0] entry_data;
  logic entry_write;
  logic entry_read;
  logic accept;

  assign accept = rd_ret_valid && rd_ret_ready;

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic entry_load;
    logic entry_clk;
    logic [7:0] stored_tag;
    logic [255:0] stored_data;

    assign entry_load = rd_ret_ready && entry_write == 1'(index);

    cme_clock_gate u_entry_gate (
      .clk(clk),
      .enable(clk_on & (entry_load || rst)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_load) begin
        stored_tag <= rd_ret_tag;
        stored_data <= rd_ret_data;
      end
    end

    assign entry_tag[index] = stored_tag;
    assign entry_data[index] = stored_data;
  end

  // return checks and routing
  logic [STREAMS-1:0][6:0] outstanding;
  logic [STREAMS-1:0][6:0] outstanding_next;
  logic [STREAMS-1:0] open_stream;
  logic [31:0] open_lookup;
  logic [7:0] fence_ready_lookup;
  logic head_valid;
  logic [7:0] head_tag;
  logic [4:0] stream;
  logic [2:0] run;
  logic is_data;
  logic is_fence;
  logic is_table;
  logic stream_open;
  logic good;
  logic pop;

  assign head_valid = entry_valid[entry_read];
  assign head_tag = entry_tag[entry_read];
  assign return_data = entry_data[entry_read];
  assign stream = head_tag[4:0];
  assign open_lookup = 32'(open_stream);
  assign run = stream[2:0];
  assign is_data = stream < 5'(RUNS);
  assign is_fence = stream >= STREAM_FENCE_BASE && stream < STREAM_FENCE_BASE + 5'(RUNS);
  assign is_table = stream == STREAM_CANDIDATE_TABLE || stream == STREAM_NEXT_TABLE;
  assign stream_open = (is_data || is_fence || is_table) && open_lookup[stream];

  assign count_stale = head_valid && head_tag[7:5] != epoch;
  assign count_excess = head_valid && head_tag[7:5] == epoch && !stream_open;
  assign good = head_valid && head_tag[7:5] == epoch && stream_open;

  assign fence_run = run;
  assign fence_offer = head_valid && is_fence;
  assign fence_ready_lookup = 8'(fence_ready);
  assign fence_valid = good && is_fence && fence_ready_lookup[run];
  assign table_valid = good && is_table;
  assign table_select = stream[0];

  always_comb begin
    for (int index = 0; index < RUNS; index++) begin
      data_offer[index] = head_valid && is_data && run == 3'(index);
      data_valid[index] = good && data_offer[index] && data_ready[index];
    end
  end

  assign pop = count_stale || count_excess || fence_valid || table_valid || (|data_valid);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_write <= 1'b0;
      entry_read <= 1'b0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (accept && entry_write == 1'(index)) begin
          entry_valid[index] <= 1'b1;
        end else if (pop && entry_read == 1'(index)) begin
          entry_valid[index] <= 1'b0;
        end
      end
      if (accept) begin
        entry_write <= !entry_write;
      end
      if (pop) begin
        entry_read <= !entry_read;
      end
    end
  end

  // request pipeline: select, add the low address bits, add the carry and present
  logic a_valid;
  logic [4:0] a_stream;
  logic [3:0] a_beats;
  logic [47:0] a_base;
  logic [19:0] a_offset;
  logic b_valid;
  logic [4:0] b_stream;
  logic [3:0] b_beats;
  logic [20:0] b_low;
  logic [27:0] b_high;
  logic b_load;
  logic a_load;
  logic select_open;

  // b refills only when it is empty, and the port register only when the
  // port is empty, so the port ready reaches no further than the valid bit
  assign b_load = a_valid && !b_valid;
  assign select_open = !drain && (!a_valid || b_load);

  // job phases
  logic fence_active;
  logic [5:0] fence_beat;
  logic [2:0] fence_index;
  logic [7:0][8:0] blocks_lookup;
  logic [7:0][47:0] fence_addr_lookup;
  logic table_active;
  logic table_which;
  logic [6:0] table_index;

  // fetch queues and credits
  logic [RUNS-1:0][3:0][7:0] queue_block;
  logic [RUNS-1:0][2:0] queue_count;
  logic [RUNS-1:0][1:0] queue_head;
  logic [RUNS-1:0][3:0] request_part;
  logic [RUNS-1:0][6:0] credits;
  logic [RUNS-1:0] block_after;

  always_comb begin
    for (int index = 0; index < RUNS; index++) begin
      fetch_space[index] = 3'd4 - queue_count[index];
    end
  end

  // fence walk over beat k of every run in turn
  // beat k of a run exists when 4k is below its block count
  logic fence_present;
  logic fence_more;
  logic fence_round_end;
  logic [8:0] fence_entry;
  logic [8:0] fence_entry_next;

  assign fence_entry = {1'b0, fence_beat, 2'd0};
  assign fence_entry_next = fence_entry + 9'd4;

  always_comb begin
    fence_more = 1'b0;
    for (int index = 0; index < RUNS; index++) begin
      if (4'(index) < job_runs && fence_entry_next < run_blocks[index]) begin
        fence_more = 1'b1;
      end
    end
  end

  // run tables padded to eight entries to avoid x from an index past RUNS
  assign blocks_lookup = (8 * 9)'(run_blocks);
  assign fence_addr_lookup = (8 * 48)'(run_fence_addr);
  assign fence_present = 4'(fence_index) < job_runs && fence_entry < blocks_lookup[fence_index];
  assign fence_round_end = 4'(fence_index) + 4'd1 >= job_runs;

  // key tables in requests of up to 16 beats
  logic [6:0] table_count;
  logic [6:0] table_left;
  logic table_tail;

  assign table_count = table_which ? next_count : cand_count;
  assign table_left = table_count - table_index;
  assign table_tail = table_left <= 7'(REQUEST_BEATS);

  // block requests, round robin over runs with a queued block and room for a request
  logic [RUNS-1:0] block_eligible;
  logic block_any;
  logic [2:0] block_run;
  logic [RUNS-1:0] block_pick;
  logic [RUNS-1:0] block_grant;

  always_comb begin
    for (int index = 0; index < RUNS; index++) begin
      block_eligible[index] = queue_count[index] != '0 && credits[index] >= 7'(BLOCK_BEATS);
    end
  end

  assign block_pick = (|(block_eligible & block_after)) ? block_eligible & block_after : block_eligible;
  assign block_grant = block_pick & (~block_pick + 1'b1);
  assign block_any = |block_eligible;

  always_comb begin
    block_run = '0;
    for (int index = 0; index < RUNS; index++) begin
      if (block_grant[index]) begin
        block_run = 3'(index);
      end
    end
  end

  // selection
  logic select_fence;
  logic select_table;
  logic select_block;
  logic [4:0] select_stream;
  logic [3:0] select_beats;
  logic [47:0] select_base;
  logic [19:0] select_offset;

  assign select_fence = select_open && fence_active && fence_present;
  assign select_table = select_open && !fence_active && table_active;
  assign select_block = select_open && !fence_active && !table_active && block_any;
  assign a_load = select_fence || select_table || select_block;

  always_comb begin
    select_stream = 5'(block_run);
    select_beats = 4'(BLOCK_BEATS - 1);
    select_base = '0;
    select_offset = '0;
    for (int index = 0; index < RUNS; index++) begin
      if (block_grant[index]) begin
        select_base = run_block_addr[index];
        select_offset = {queue_block[index][queue_head[index]], request_part[index], 8'd0};
      end
    end
    if (fence_active) begin
      select_stream = STREAM_FENCE_BASE + 5'(fence_index);
      select_beats = 4'd0;
      select_base = fence_addr_lookup[fence_index];
      select_offset = {9'd0, fence_beat, 5'd0};
    end else if (table_active) begin
      select_stream = table_which ? STREAM_NEXT_TABLE : STREAM_CANDIDATE_TABLE;
      select_beats = table_tail ? 4'(table_left - 7'd1) : 4'(REQUEST_BEATS - 1);
      select_base = table_which ? next_addr : cand_addr;
      select_offset = {8'd0, table_index, 5'd0};
    end
  end

  // phase control
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      fence_active <= 1'b0;
      fence_beat <= '0;
      fence_index <= '0;
      table_active <= 1'b0;
      table_which <= 1'b0;
      table_index <= '0;
    end else if (merge_start) begin
      fence_active <= 1'b1;
      fence_beat <= '0;
      fence_index <= '0;
    end else if (score_start) begin
      table_active <= 1'b1;
      table_which <= 1'b0;
      table_index <= '0;
    end else begin
      if (select_open && fence_active) begin
        if (fence_round_end) begin
          fence_index <= '0;
          fence_beat <= fence_beat + 6'd1;
          fence_active <= fence_more;
        end else begin
          fence_index <= fence_index + 3'd1;
        end
      end
      if (select_table) begin
        if (!table_tail) begin
          table_index <= table_index + 7'(REQUEST_BEATS);
        end else if (!table_which && next_count != '0) begin
          table_which <= 1'b1;
          table_index <= '0;
        end else begin
          table_active <= 1'b0;
        end
      end
    end
  end

  // fetch queues and credits
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_head <= '0;
      request_part <= '0;
      block_after <= '1;
      for (int index = 0; index < RUNS; index++) begin
        credits[index] <= 7'(SLOTS);
      end
    end else begin
      for (int index = 0; index < RUNS; index++) begin
        logic take;
        logic push;
        logic finish;
        take = select_block && block_grant[index];
        push = fetch_valid && fetch_run == 3'(index);
        finish = take && request_part[index] == 4'd15;
        if (push) begin
          queue_block[index][queue_head[index] + queue_count[index][1:0]] <= fetch_block;
        end
        queue_count[index] <= queue_count[index] + 3'(push) - 3'(finish);
        if (finish) begin
          queue_head[index] <= queue_head[index] + 2'd1;
        end
        if (take) begin
          request_part[index] <= request_part[index] + 4'd1;
        end
        credits[index] <= credits[index] - (take ? 7'(BLOCK_BEATS) : 7'd0) + 7'(slot_free[index]);
      end
      if (select_block) begin
        block_after <= ~(block_grant | (block_grant - 1'b1));
      end
    end
  end

  // stage a
  logic a_clk;

  cme_clock_gate u_a_gate (
    .clk(clk),
    .enable(clk_on & (a_load || rst)),
    .scan_en(scan_en),
    .gated_clk(a_clk)
  );

  always_ff @(posedge a_clk) begin
    if (a_load) begin
      a_stream <= select_stream;
      a_beats <= select_beats;
      a_base <= select_base;
      a_offset <= select_offset;
    end
  end

  // stage b
  logic b_clk;

  cme_clock_gate u_b_gate (
    .clk(clk),
    .enable(clk_on & (b_load || rst)),
    .scan_en(scan_en),
    .gated_clk(b_clk)
  );

  always_ff @(posedge b_clk) begin
    if (b_load) begin
      b_stream <= a_stream;
      b_beats <= a_beats;
      b_low <= 21'(a_base[19:0]) + 21'(a_offset);
      b_high <= a_base[47:20];
    end
  end

  // request port, held until taken; a taken request leaves the port empty
  // for the next cycle, so requests leave at most one every second cycle
  // whatever rd_req_ready did before
  logic out_load;
  logic out_clk;

  assign out_load = !rd_req_valid && b_valid;

  cme_clock_gate u_out_gate (
    .clk(clk),
    .enable(clk_on & (out_load || rst)),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      rd_req_data <= '0;
    end else if (out_load) begin
      rd_req_data <= {epoch, b_stream, b_beats, 4'd0, b_high + 28'(b_low[20]), b_low[19:0]};
    end
  end

  // a taken request is counted in the next cycle, before its first beat can be checked
  logic taken;
  logic [4:0] taken_stream;
  logic [4:0] taken_beats;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      rd_req_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      if (a_load) begin
        a_valid <= 1'b1;
      end else if (b_load) begin
        a_valid <= 1'b0;
      end
      if (b_load) begin
        b_valid <= 1'b1;
      end else if (out_load) begin
        b_valid <= 1'b0;
      end
      if (out_load) begin
        rd_req_valid <= 1'b1;
      end else if (rd_req_ready) begin
        rd_req_valid <= 1'b0;
      end
      taken <= rd_req_valid && rd_req_ready;
    end
  end

  always_ff @(posedge unit_clk) begin
    taken_stream <= rd_req_data[60:56];
    taken_beats <= 5'(rd_req_data[55:52]) + 5'd1;
  end

  // the zero test of every count is kept in a register, off the return path
  always_comb begin
    for (int index = 0; index < STREAMS; index++) begin
      outstanding_next[index] = outstanding[index]
                                + ((taken && taken_stream == 5'(index)) ? 7'(taken_beats) : 7'd0)
                                - 7'(good && pop && stream == 5'(index));
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      outstanding <= '0;
      open_stream <= '0;
    end else begin
      outstanding <= outstanding_next;
      for (int index = 0; index < STREAMS; index++) begin
        open_stream[index] <= outstanding_next[index] != '0;
      end
    end
  end

  // return ready, on the free clock because it opens the engine clock
  logic ret_seen;
  logic want;
  logic [1:0] room_count;

  assign want = drain || rd_req_valid || taken || a_valid || b_valid || (|open_stream);
  assign room_count = 2'(entry_valid[0]) + 2'(entry_valid[1]) - 2'(pop) + 2'(rd_ret_ready);

  always_ff @(posedge clk_free) begin
    if (rst) begin
      ret_seen <= 1'b0;
      rd_ret_ready <= 1'b0;
    end else begin
      ret_seen <= rd_ret_valid;
      rd_ret_ready <= (want || ret_seen) && room_count <= 2'd1;
    end
  end

  assign busy = want || (|entry_valid) || fence_active || table_active || (|queue_count);

endmodule
