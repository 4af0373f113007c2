module cme_scorer (
  input  logic clk,
  input  logic clk_on,
  input  logic rst,
  input  logic scan_en,
  input  logic score_start,
  input  logic [6:0] cand_count,
  input  logic [6:0] next_count,
  input  logic table_valid,
  input  logic table_select,
  input  logic [255:0] table_data,
  output logic score_done,
  output logic [5:0] score_index,
  output logic [6:0] score_count,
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

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    CANDIDATE,
    CAPTURE,
    STREAM,
    FLUSH,
    DECIDE
  } state_t;

  state_t state;
  logic [6:0] cand_written;
  logic [6:0] next_written;
  logic [5:0] candidate;
  logic [5:0] file;
  logic [6:0] count;

  // compare pipeline
  logic read_valid;
  logic compare_valid;
  logic count_valid;

  // key tables, loaded from the return stream
  logic cand_enable;
  logic cand_write;
  logic [5:0] cand_address;
  logic [255:0] cand_read_data;
  logic next_enable;
  logic next_write;
  logic [5:0] next_address;
  logic [255:0] next_read_data;

  assign cand_write = table_valid && !table_select;
  assign cand_enable = cand_write || state == CANDIDATE;
  assign cand_address = cand_write ? cand_written[5:0] : candidate;
  assign next_write = table_valid && table_select;
  assign next_enable = next_write || state == STREAM;
  assign next_address = next_write ? next_written[5:0] : file;

  cme_sram_64x256 u_candidate_table (
    .clk(unit_clk),
    .enable(cand_enable),
    .write(cand_write),
    .address(cand_address),
    .write_data(table_data),
    .read_data(cand_read_data)
  );

  cme_sram_64x256 u_next_table (
    .clk(unit_clk),
    .enable(next_enable),
    .write(next_write),
    .address(next_address),
    .write_data(table_data),
    .read_data(next_read_data)
  );

  // sequence
  logic last_file;
  logic better;

  assign last_file = 7'(file) + 7'd1 == next_count;
  assign better = candidate == '0 || count < score_count;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      state <= IDLE;
      cand_written <= '0;
      next_written <= '0;
      candidate <= '0;
      file <= '0;
      score_done <= 1'b0;
      score_index <= '0;
      score_count <= '0;
    end else begin
      score_done <= 1'b0;
      if (cand_write) begin
        cand_written <= cand_written + 7'd1;
      end
      if (next_write) begin
        next_written <= next_written + 7'd1;
      end
      case (state)
        IDLE: begin
          if (score_start) begin
            state <= LOAD;
            cand_written <= '0;
            next_written <= '0;
            candidate <= '0;
          end
        end
        LOAD: begin
          if (cand_written == cand_count && next_written == next_count) begin
            if (next_count == '0) begin
              state <= IDLE;
              score_done <= 1'b1;
              score_index <= '0;
              score_count <= '0;
            end else begin
              state <= CANDIDATE;
            end
          end
        end
        CANDIDATE: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          state <= STREAM;
          file <= '0;
        end
        STREAM: begin
          file <= file + 6'd1;
          if (last_file) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (!read_valid && !compare_valid && !count_valid) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (better) begin
            score_index <= candidate;
            score_count <= count;
          end
          if (7'(candidate) + 7'd1 == cand_count) begin
            state <= IDLE;
            score_done <= 1'b1;
          end else begin
            candidate <= candidate + 6'd1;
            state <= CANDIDATE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // candidate range, held while the next level streams past
  logic [255:0] cand_range;
  logic cand_clk;

  cme_clock_gate u_cand_gate (
    .clk(clk),
    .enable(clk_on & (state == CAPTURE || rst)),
    .scan_en(scan_en),
    .gated_clk(cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    if (state == CAPTURE) begin
      cand_range <= cand_read_data;
    end
  end

  // next-level file, captured the cycle after its read
  logic [255:0] next_range;
  logic next_clk;

  cme_clock_gate u_next_gate (
    .clk(clk),
    .enable(clk_on & (read_valid || rst)),
    .scan_en(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (read_valid) begin
      next_range <= next_read_data;
    end
  end

  // the 128-bit compares are split into halves across two stages
  logic [1:0] high_less;
  logic [1:0] high_equal;
  logic [1:0] low_less_equal;
  logic overlap;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
      count_valid <= 1'b0;
      count <= '0;
    end else begin
      read_valid <= state == STREAM;
      compare_valid <= read_valid;
      count_valid <= compare_valid;
      if (state == CAPTURE) begin
        count <= '0;
      end else if (count_valid && overlap) begin
        count <= count + 7'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (compare_valid) begin
      // min(c) <= max(f)
      high_less[0] <= cand_range[127:64] < next_range[255:192];
      high_equal[0] <= cand_range[127:64] == next_range[255:192];
      low_less_equal[0] <= cand_range[63:0] <= next_range[191:128];
      // min(f) <= max(c)
      high_less[1] <= next_range[127:64] < cand_range[255:192];
      high_equal[1] <= next_range[127:64] == cand_range[255:192];
      low_less_equal[1] <= next_range[63:0] <= cand_range[191:128];
    end
  end

  assign overlap = (high_less[0] || high_equal[0] && low_less_equal[0])
                   && (high_less[1] || high_equal[1] && low_less_equal[1]);

  assign busy = state != IDLE || score_done;

endmodule
