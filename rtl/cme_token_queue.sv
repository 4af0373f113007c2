module cme_token_queue
  import cme_pkg::*;
#(
  parameter int DEPTH = LEAF_CREDITS
) (
  input  logic clk,
  input  logic clk_on,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [TOKEN_BITS-1:0] in_token,
  input  logic pop,
  output logic head_valid,
  output logic [TOKEN_BITS-1:0] head_token,
  output logic credit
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

  // one-hot pointers and a fill flag per entry
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] read_step;
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] written;
  logic [DEPTH-1:0][TOKEN_BITS-1:0] entry;

  assign read_step = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
  assign written = filled | (in_valid ? write_select : '0);

  // entries
  // The gate alone qualifies the load, so the token goes straight to the
  // flip-flops. The credits keep a written entry free.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [TOKEN_BITS-1:0] stored;

    cme_clock_gate u_gate (
      .clk(clk),
      .enable(clk_on & ((in_valid && write_select[index]) || rst)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_token;
    end

    assign entry[index] = stored;
  end

  // head
  always_comb begin
    head_token = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_token = head_token | (read_select[index] ? entry[index] : '0);
    end
  end

  // A pop only moves the read pointer and picks between two flags that are
  // ready before it, to keep the pop off any wide logic.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      filled <= '0;
      head_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= read_step;
        filled <= written & ~read_select;
        head_valid <= |(written & read_step);
      end else begin
        filled <= written;
        head_valid <= |(written & read_select);
      end
      credit <= pop;
    end
  end

endmodule
