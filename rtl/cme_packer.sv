module cme_packer
  import cme_pkg::*;
(
  input  logic clk,
  input  logic clk_on,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [TOKEN_BITS-1:0] in_token,
  output logic in_credit,
  output logic wr_valid,
  input  logic wr_ready,
  output logic [RECORD_BITS-1:0] wr_data,
  output logic wr_first,
  output logic wr_last,
  output logic desc_valid,
  input  logic desc_ready,
  output logic [63:0] desc_data,
  output logic [1:0] desc_kind,
  input  logic job_end_valid,
  input  logic [63:0] job_end_data,
  output logic job_end_ready,
  output logic job_end_sent,
  output logic merge_done,
  output logic [31:0] merge_records,
  output logic count_records_out,
  output logic count_written,
  output logic count_passed,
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

  localparam int HALVES = 4;
  localparam int BEAT_SLOTS = 3;
  localparam int DESC_SLOTS = 4;

  // input queue
  logic head_valid;
  logic [TOKEN_BITS-1:0] head_token;
  logic accept;

  cme_token_queue #(
    .DEPTH(ROOT_CREDITS)
  ) u_queue (
    .clk(clk),
    .clk_on(clk_on),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_token(in_token),
    .pop(accept),
    .head_valid(head_valid),
    .head_token(head_token),
    .credit(in_credit)
  );

  logic is_record;
  logic is_marker;
  logic is_end;

  assign is_record = head_valid && (head_token[TOKEN_BITS-1:RECORD_BITS] == KIND_RECORD);
  assign is_marker = head_valid && (head_token[TOKEN_BITS-1:RECORD_BITS] == KIND_PASS);
  assign is_end = head_valid && (head_token[TOKEN_BITS-1:RECORD_BITS] == KIND_END);

  // open block
  logic [1:0] open_half;
  logic [6:0] fill;
  logic [1:0] write_half;
  logic [6:0] close_last;
  logic [1:0] next_half;
  logic [HALVES-1:0] half_busy;
  logic [2:0] desc_count;
  logic has_records;
  logic half_ready;
  logic desc_room;
  logic close;

  assign has_records = (fill != 7'd0);
  assign write_half = open_half + {1'b0, fill[6]};
  assign half_ready = (fill[5:0] != 6'd0) || !half_busy[write_half];

  // A marker that closes a block queues two descriptors in one cycle.
  always_comb begin
    if (is_marker && has_records) begin
      desc_room = (desc_count <= 3'(DESC_SLOTS - 2));
    end else if (is_record && (fill != 7'd127)) begin
      desc_room = 1'b1;
    end else begin
      desc_room = (desc_count <= 3'(DESC_SLOTS - 1));
    end
  end

  assign accept = head_valid && desc_room && (!is_record || half_ready);
  assign close = accept && (is_record ? (fill == 7'd127) : has_records);

  // last slot of a closing block
  assign close_last = is_record ? fill : fill - 7'd1;
  assign next_half = open_half + {1'b0, close_last[6]} + 2'd1;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      open_half <= '0;
      fill <= '0;
    end else if (close) begin
      open_half <= next_half;
      fill <= '0;
    end else if (accept && is_record) begin
      fill <= fill + 7'd1;
    end
  end

  // fence of the open block
  logic fence_load;
  logic fence_clk;
  logic [63:0] fence;

  assign fence_load = accept && is_record && (fill == 7'd0);

  cme_clock_gate u_fence_gate (
    .clk(clk),
    .enable(clk_on & (fence_load || rst)),
    .scan_en(scan_en),
    .gated_clk(fence_clk)
  );

  always_ff @(posedge fence_clk) begin
    if (fence_load) begin
      fence <= head_token[255:192];
    end
  end

  // records of the job
  // The count is read while merge_done is high and cleared at the end of
  // that cycle.
  logic count_clk;
  logic count_load;

  assign count_load = (accept && is_record) || merge_done;

  cme_clock_gate u_count_gate (
    .clk(clk),
    .enable(clk_on & (count_load || rst)),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst || merge_done) begin
      merge_records <= '0;
    end else if (count_load) begin
      merge_records <= merge_records + 32'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      merge_done <= 1'b0;
    end else begin
      merge_done <= accept && is_end;
    end
  end

  // closed blocks
  // Every closed block holds at least one half and the block that closes
  // holds one more, so four entries never overflow.
  logic [HALVES-1:0][8:0] closed;
  logic [1:0] closed_write;
  logic [1:0] closed_read;
  logic [2:0] closed_count;
  logic [1:0] block_half;
  logic [6:0] block_last;
  logic [6:0] read_slot;
  logic [1:0] read_half;
  logic [2:0] beat_count;
  logic read_pending;
  logic issue;
  logic block_done;
  logic half_done;

  assign block_half = closed[closed_read][8:7];
  assign block_last = closed[closed_read][6:0];
  assign read_half = block_half + {1'b0, read_slot[6]};

  // a read is issued only when its beat has a slot waiting
  assign issue = (closed_count != 3'd0) && ({2'b00, read_pending} + beat_count < 3'(BEAT_SLOTS));
  assign block_done = (read_slot == block_last);
  assign half_done = block_done || (read_slot[5:0] == 6'd63);

  always_ff @(posedge unit_clk) begin
    if (close) begin
      closed[closed_write] <= {open_half, close_last};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      closed_write <= '0;
      closed_read <= '0;
      closed_count <= '0;
      read_slot <= '0;
    end else begin
      if (close) begin
        closed_write <= closed_write + 2'd1;
      end
      if (issue && block_done) begin
        closed_read <= closed_read + 2'd1;
        read_slot <= '0;
      end else if (issue) begin
        read_slot <= read_slot + 7'd1;
      end
      closed_count <= closed_count + 3'(close) - 3'(issue && block_done);
    end
  end

  // A half is free again once its last read is issued. A write to it in the
  // next cycle changes the macro output only after the read data is captured.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      half_busy <= '0;
    end else begin
      for (int half = 0; half < HALVES; half++) begin
        if (accept && is_record && (fill[5:0] == 6'd0) && (write_half == 2'(half))) begin
          half_busy[half] <= 1'b1;
        end else if (issue && half_done && (read_half == 2'(half))) begin
          half_busy[half] <= 1'b0;
        end
      end
    end
  end

  // output ring
  logic [HALVES-1:0][RECORD_BITS-1:0] read_data;

  for (genvar half = 0; half < HALVES; half++) begin : g_ring
    logic write_enable;
    logic read_enable;

    assign write_enable = accept && is_record && (write_half == 2'(half));
    assign read_enable = issue && (read_half == 2'(half));

    cme_sram_64x256 u_output (
      .clk(unit_clk),
      .enable(write_enable || read_enable),
      .write(write_enable),
      .address(write_enable ? fill[5:0] : read_slot[5:0]),
      .write_data(head_token[RECORD_BITS-1:0]),
      .read_data(read_data[half])
    );
  end

  // read data capture
  logic [1:0] pending_half;
  logic pending_first;
  logic pending_last;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= issue;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (issue) begin
      pending_half <= read_half;
      pending_first <= (read_slot == 7'd0);
      pending_last <= block_done;
    end
  end

  logic [BEAT_SLOTS-1:0][RECORD_BITS+1:0] beat;
  logic [1:0] beat_write;
  logic [1:0] beat_read;
  logic [3:0][RECORD_BITS+1:0] beat_lookup;
  logic beat_load;

  for (genvar slot = 0; slot < BEAT_SLOTS; slot++) begin : g_beat
    logic slot_load;
    logic slot_clk;
    logic [RECORD_BITS+1:0] slot_beat;

    assign slot_load = read_pending && (beat_write == 2'(slot));

    cme_clock_gate u_gate (
      .clk(clk),
      .enable(clk_on & (slot_load || rst)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_load) begin
        slot_beat <= {pending_first, pending_last, read_data[pending_half]};
      end
    end

    assign beat[slot] = slot_beat;
  end

  assign beat_load = (beat_count != 3'd0) && (!wr_valid || wr_ready);
  assign beat_lookup = (4 * (RECORD_BITS + 2))'(beat);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      beat_write <= '0;
      beat_read <= '0;
      beat_count <= '0;
    end else begin
      if (read_pending) begin
        beat_write <= (beat_write == 2'(BEAT_SLOTS - 1)) ? 2'd0 : beat_write + 2'd1;
      end
      if (beat_load) begin
        beat_read <= (beat_read == 2'(BEAT_SLOTS - 1)) ? 2'd0 : beat_read + 2'd1;
      end
      beat_count <= beat_count + 3'(read_pending) - 3'(beat_load);
    end
  end

  // write stream port
  logic wr_clk;

  cme_clock_gate u_wr_gate (
    .clk(clk),
    .enable(clk_on & (beat_load || rst)),
    .scan_en(scan_en),
    .gated_clk(wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    if (rst) begin
      wr_first <= 1'b0;
      wr_last <= 1'b0;
      wr_data <= '0;
    end else begin
      {wr_first, wr_last, wr_data} <= beat_lookup[beat_read];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      count_records_out <= 1'b0;
    end else begin
      if (beat_load) begin
        wr_valid <= 1'b1;
      end else if (wr_ready) begin
        wr_valid <= 1'b0;
      end
      count_records_out <= wr_valid && wr_ready;
    end
  end

  // descriptor queue
  // The first descriptor of a cycle is a rebuilt, passed or job-end one. A
  // marker that closes a block adds its passed descriptor behind the rebuilt.
  logic [65:0] first_desc;
  logic [65:0] passed_desc;
  logic push_first;
  logic push_second;
  logic job_end_take;
  logic [DESC_SLOTS-1:0][65:0] desc;
  logic [1:0] desc_write;
  logic [1:0] desc_read;
  logic desc_load;
  logic reset_pending;

  assign passed_desc = {DESC_PASSED, 53'd0, head_token[74:64]};

  always_comb begin
    if (close) begin
      first_desc = {DESC_REBUILT, fence};
    end else if (accept && is_marker) begin
      first_desc = passed_desc;
    end else begin
      first_desc = {DESC_JOB_END, job_end_data};
    end
  end

  // The job end arrives only after merge_done, when the queue is drained, so
  // taking it while no token waits never meets a token push.
  assign job_end_ready = !head_valid && (desc_count != 3'(DESC_SLOTS));
  assign job_end_take = job_end_valid && job_end_ready;
  assign push_first = close || (accept && is_marker) || job_end_take;
  assign push_second = close && is_marker;

  for (genvar slot = 0; slot < DESC_SLOTS; slot++) begin : g_desc
    logic first_here;
    logic second_here;
    logic slot_clk;
    logic [65:0] slot_desc;

    assign first_here = push_first && (desc_write == 2'(slot));
    assign second_here = push_second && (desc_write + 2'd1 == 2'(slot));

    cme_clock_gate u_gate (
      .clk(clk),
      .enable(clk_on & (first_here || second_here || rst)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (second_here) begin
        slot_desc <= passed_desc;
      end else if (first_here) begin
        slot_desc <= first_desc;
      end
    end

    assign desc[slot] = slot_desc;
  end

  assign desc_load = ((desc_count != 3'd0) || reset_pending) && (!desc_valid || desc_ready);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      desc_write <= '0;
      desc_read <= '0;
      desc_count <= '0;
    end else begin
      desc_write <= desc_write + 2'(push_first) + 2'(push_second);
      if (desc_load && !reset_pending) begin
        desc_read <= desc_read + 2'd1;
      end
      desc_count <= desc_count + 3'(push_first) + 3'(push_second) - 3'(desc_load && !reset_pending);
    end
  end

  // descriptor port
  // The reset descriptor leaves first after every core reset. It takes the
  // port before any queued descriptor.
  logic desc_clk;

  cme_clock_gate u_desc_gate (
    .clk(clk),
    .enable(clk_on & (desc_load || rst)),
    .scan_en(scan_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (rst) begin
      desc_kind <= 2'd0;
      desc_data <= '0;
    end else if (reset_pending) begin
      desc_kind <= DESC_RESET;
      desc_data <= '0;
    end else begin
      {desc_kind, desc_data} <= desc[desc_read];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
      reset_pending <= 1'b1;
      count_written <= 1'b0;
      count_passed <= 1'b0;
      job_end_sent <= 1'b0;
    end else begin
      if (desc_load) begin
        desc_valid <= 1'b1;
        reset_pending <= 1'b0;
      end else if (desc_ready) begin
        desc_valid <= 1'b0;
      end
      count_written <= desc_valid && desc_ready && (desc_kind == DESC_REBUILT);
      count_passed <= desc_valid && desc_ready && (desc_kind == DESC_PASSED);
      job_end_sent <= desc_valid && desc_ready && (desc_kind == DESC_JOB_END);
    end
  end

  // The pulses toward the free-running clock must see one more engine edge to
  // clear, and an offered job end must find the engine clock running.
  assign busy = head_valid
      || has_records
      || (closed_count != 3'd0)
      || read_pending
      || (beat_count != 3'd0)
      || wr_valid
      || (desc_count != 3'd0)
      || desc_valid
      || reset_pending
      || merge_done
      || count_records_out
      || count_written
      || count_passed
      || job_end_sent
      || job_end_valid;

endmodule
