module cme_filter
  import cme_pkg::*;
(
  input  logic clk,
  input  logic clk_on,
  input  logic rst,
  input  logic scan_en,
  input  logic merge_start,
  input  logic job_bottom,
  input  logic in_valid,
  input  logic [TOKEN_BITS-1:0] in_token,
  output logic out_valid,
  output logic [TOKEN_BITS-1:0] out_token,
  output logic drop_credit,
  output logic count_dropped,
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

  logic is_record;
  logic shadowed;
  logic tombstone;
  logic drop;
  logic dropped;
  logic last_valid;
  logic [127:0] last_key;

  assign is_record = in_valid && (in_token[TOKEN_BITS-1:RECORD_BITS] == KIND_RECORD);
  assign shadowed = last_valid && (in_token[255:128] == last_key);
  assign tombstone = job_bottom && (in_token[7:0] == 8'h00);
  assign drop = is_record && (shadowed || tombstone);

  // last key
  logic key_clk;

  cme_clock_gate u_key_gate (
    .clk(clk),
    .enable(clk_on & (is_record || rst)),
    .scan_en(scan_en),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    last_key <= in_token[255:128];
  end

  // output register
  logic out_clk;

  cme_clock_gate u_out_gate (
    .clk(clk),
    .enable(clk_on & (in_valid || rst)),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_token <= in_token;
  end

  always_ff @(posedge unit_clk) begin
    if (rst || merge_start) begin
      last_valid <= 1'b0;
    end else if (is_record) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      dropped <= 1'b0;
    end else begin
      out_valid <= in_valid && !drop;
      dropped <= drop;
    end
  end

  assign drop_credit = dropped;
  assign count_dropped = dropped;

  // The start pulse and the drop pulse must see an engine clock edge, so
  // both keep the root enable on.
  assign busy = merge_start || out_valid || dropped;

endmodule
