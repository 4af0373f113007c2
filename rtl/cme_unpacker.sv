module cme_unpacker
  import cme_pkg::*;
#(
  parameter int RUN = 0
) (
  input  logic clk,
  input  logic clk_on,
  input  logic rst,
  input  logic scan_en,
  input  logic merge_start,
  input  logic [3:0] job_runs,
  input  logic order_valid,
  input  logic order_pass,
  input  logic order_last,
  input  logic [7:0] order_block,
  input  logic [63:0] order_fence,
  output logic [3:0] order_space,
  output logic read_request,
  input  logic read_grant,
  input  logic [255:0] read_data,
  input  logic ring_full,
  output logic leaf_valid,
  output logic [TOKEN_BITS-1:0] leaf_token,
  input  logic leaf_credit,
  output logic count_order,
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

  localparam int ORDER_DEPTH = 8;
  localparam int TOKEN_DEPTH = 3;

  localparam logic [1:0] ITEM_NONE = 2'd0;
  localparam logic [1:0] ITEM_RECORD = 2'd1;
  localparam logic [1:0] ITEM_MARKER = 2'd2;
  localparam logic [1:0] ITEM_END = 2'd3;

  // order queue, written by the gate, issued and retired in order
  logic [ORDER_DEPTH-1:0] entry_pass;
  logic [ORDER_DEPTH-1:0] entry_last;
  logic [ORDER_DEPTH-1:0][7:0] entry_block;
  logic [ORDER_DEPTH-1:0][63:0] entry_fence;
  logic [3:0] order_write;
  logic [3:0] order_issue;
  logic [3:0] order_retire;

  for (genvar index = 0; index < ORDER_DEPTH; index++) begin : g_entry
    logic entry_load;
    logic entry_clk;
    logic stored_pass;
    logic stored_last;
    logic [7:0] stored_block;
    logic [63:0] stored_fence;

    assign entry_load = order_valid && order_write[2:0] == 3'(index);

    cme_clock_gate u_entry_gate (
      .clk(clk),
      .enable(clk_on & (entry_load || rst)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_load) begin
        stored_pass <= order_pass;
        stored_last <= order_last;
        stored_block <= order_block;
        stored_fence <= order_fence;
      end
    end

    assign entry_pass[index] = stored_pass;
    assign entry_last[index] = stored_last;
    assign entry_block[index] = stored_block;
    assign entry_fence[index] = stored_fence;
  end

  // job state
  logic active;
  logic primed;
  logic final_issued;
  logic end_issued;
  logic [6:0] slot_count;

  // items between issue and the token queue
  logic [1:0] stage1_item;
  logic stage1_retire;
  logic [1:0] stage2_item;
  logic stage2_retire;

  // token queue, entry 0 drives the leaf
  logic [TOKEN_DEPTH-1:0][TOKEN_BITS-1:0] token;
  logic [1:0] token_count;
  logic [2:0] credits;

  // issue
  logic [2:0] reserved;
  logic room;
  logic head_present;
  logic head_pass;
  logic head_last;
  logic want_record;
  logic issue_record;
  logic issue_marker;
  logic issue_end;

  assign reserved = 3'(token_count) - 3'(leaf_valid) + 3'(stage1_item != ITEM_NONE) + 3'(stage2_item != ITEM_NONE);
  assign room = reserved < 3'(TOKEN_DEPTH);
  assign head_present = order_issue != order_write;
  assign head_pass = entry_pass[order_issue[2:0]];
  assign head_last = entry_last[order_issue[2:0]];

  // a job's first record waits for a full ring, so that a run which turns out
  // to supply most records does not start behind the other runs' first requests
  assign want_record = active && primed && room && head_present && !head_pass;
  assign read_request = want_record;
  assign issue_record = want_record && read_grant;
  assign issue_marker = active && room && head_present && head_pass;
  assign issue_end = active && room && final_issued && !end_issued && !head_present;

  // retire
  logic [255:0] record;
  logic pad;
  logic [127:0] record_key;
  logic [63:0] record_order;
  logic prev_valid;
  logic [191:0] prev_rank;
  logic [191:0] rank;
  logic after;
  logic keep_record;
  logic token_write;
  logic [TOKEN_BITS-1:0] token_new;
  logic [2:0] retire_index;

  assign record = read_data;
  assign pad = &record;
  assign record_key = record[255:128];
  assign record_order = record[63:0];

  // merge order as one unsigned compare of the key above the inverted order
  // bits, written as a tree of byte compares to keep the path short
  assign rank = {record_key, ~record_order};

  function automatic logic rank_greater(input logic [191:0] left, input logic [191:0] right);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = '0;
    equal = '1;
    for (int index = 0; index < 24; index++) begin
      greater[index] = left[8*index +: 8] > right[8*index +: 8];
      equal[index] = left[8*index +: 8] == right[8*index +: 8];
    end
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int index = 0; index < width; index++) begin
        greater[index] = greater[2*index+1] || equal[2*index+1] && greater[2*index];
        equal[index] = equal[2*index+1] && equal[2*index];
      end
    end
    return greater[0];
  endfunction

  assign after = !prev_valid || rank_greater(rank, prev_rank);
  assign keep_record = stage2_item == ITEM_RECORD && !pad && after;
  assign retire_index = order_retire[2:0];

  always_comb begin
    token_new = {KIND_RECORD, record};
    if (stage2_item == ITEM_MARKER) begin
      token_new = '0;
      token_new[257:256] = KIND_PASS;
      token_new[255:192] = entry_fence[retire_index];
      token_new[74:72] = 3'(RUN);
      token_new[71:64] = entry_block[retire_index];
    end else if (stage2_item == ITEM_END) begin
      token_new = '0;
      token_new[257:256] = KIND_END;
    end
  end

  assign token_write = keep_record || stage2_item == ITEM_MARKER || stage2_item == ITEM_END;

  // control
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      order_write <= '0;
      order_issue <= '0;
      order_retire <= '0;
      order_space <= 4'(ORDER_DEPTH);
      active <= 1'b0;
      primed <= 1'b0;
      final_issued <= 1'b0;
      end_issued <= 1'b0;
      slot_count <= '0;
      stage1_item <= ITEM_NONE;
      stage1_retire <= 1'b0;
      stage2_item <= ITEM_NONE;
      stage2_retire <= 1'b0;
      prev_valid <= 1'b0;
      count_order <= 1'b0;
    end else begin
      if (order_valid) begin
        order_write <= order_write + 4'd1;
      end

      if (merge_start) begin
        active <= 1'b1;
        primed <= 1'b0;
        final_issued <= 4'(RUN) >= job_runs;
        end_issued <= 1'b0;
        prev_valid <= 1'b0;
      end else begin
        if (leaf_valid && leaf_token[257:256] == KIND_END) begin
          active <= 1'b0;
        end
        if ((issue_record && slot_count == 7'd127 || issue_marker) && head_last) begin
          final_issued <= 1'b1;
        end
        if (issue_end) begin
          end_issued <= 1'b1;
        end
        if (ring_full || issue_marker) begin
          primed <= 1'b1;
        end
        if (keep_record) begin
          prev_valid <= 1'b1;
        end
      end

      if (issue_record) begin
        slot_count <= slot_count + 7'd1;
      end
      if (issue_record && slot_count == 7'd127 || issue_marker) begin
        order_issue <= order_issue + 4'd1;
      end

      if (issue_record) begin
        stage1_item <= ITEM_RECORD;
      end else if (issue_marker) begin
        stage1_item <= ITEM_MARKER;
      end else if (issue_end) begin
        stage1_item <= ITEM_END;
      end else begin
        stage1_item <= ITEM_NONE;
      end
      stage1_retire <= issue_record && slot_count == 7'd127 || issue_marker;
      stage2_item <= stage1_item;
      stage2_retire <= stage1_retire;

      if (stage2_retire) begin
        order_retire <= order_retire + 4'd1;
      end
      order_space <= order_space - 4'(order_valid) + 4'(stage2_retire);

      count_order <= stage2_item == ITEM_RECORD && !pad && !after;
    end
  end

  // last record kept, for the order check
  logic prev_clk;

  cme_clock_gate u_prev_gate (
    .clk(clk),
    .enable(clk_on & (keep_record || rst)),
    .scan_en(scan_en),
    .gated_clk(prev_clk)
  );

  // the gate alone qualifies the load, so the compare result drives one
  // enable pin and no wide multiplexer
  always_ff @(posedge prev_clk) begin
    prev_rank <= rank;
  end

  // leaf credits and send
  logic [2:0] credits_next;
  logic [1:0] count_after_pop;
  logic [1:0] count_next;

  assign credits_next = credits - 3'(leaf_valid) + 3'(leaf_credit);
  assign count_after_pop = token_count - 2'(leaf_valid);
  assign count_next = count_after_pop + 2'(token_write);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      credits <= 3'(LEAF_CREDITS);
      token_count <= '0;
      leaf_valid <= 1'b0;
    end else begin
      credits <= credits_next;
      token_count <= count_next;
      leaf_valid <= credits_next != 3'd0 && count_next != 2'd0;
    end
  end

  // shifting token queue, a token leaves entry 0 at the end of its send cycle
  for (genvar index = 0; index < TOKEN_DEPTH; index++) begin : g_token
    logic token_shift;
    logic token_fill;
    logic token_clk;
    logic [TOKEN_BITS-1:0] stored;

    if (index < TOKEN_DEPTH - 1) begin : g_shift
      assign token_shift = leaf_valid && token_count > 2'(index + 1);
    end else begin : g_last
      assign token_shift = 1'b0;
    end
    // every item is written at the tail whether or not it is kept, and only
    // the count follows the order check, to keep the compare off the wide mux
    assign token_fill = stage2_item != ITEM_NONE && count_after_pop == 2'(index);

    cme_clock_gate u_token_gate (
      .clk(clk),
      .enable(clk_on & (token_shift || token_fill || rst)),
      .scan_en(scan_en),
      .gated_clk(token_clk)
    );

    always_ff @(posedge token_clk) begin
      if (token_fill) begin
        stored <= token_new;
      end else if (token_shift) begin
        stored <= token[(index + 1) % TOKEN_DEPTH];
      end
    end

    assign token[index] = stored;
  end

  assign leaf_token = token[0];

  assign busy = active || count_order;

endmodule
