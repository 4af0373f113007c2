module cme_merge_node
  import cme_pkg::*;
#(
  parameter int FIRST_DEPTH = LEAF_CREDITS,
  parameter int SECOND_DEPTH = LEAF_CREDITS,
  parameter int OUT_CREDITS = LEAF_CREDITS,
  parameter bit OUT_REGISTER = 1'b1
) (
  input  logic clk,
  input  logic clk_on,
  input  logic rst,
  input  logic scan_en,
  input  logic [1:0] in_valid,
  input  logic [1:0][TOKEN_BITS-1:0] in_token,
  output logic [1:0] in_credit,
  output logic out_valid,
  output logic [TOKEN_BITS-1:0] out_token,
  input  logic [1:0] out_credit,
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

  localparam int CREDIT_BITS = $clog2(OUT_CREDITS + 1);

  logic [1:0] head_valid;
  logic [1:0][TOKEN_BITS-1:0] head_token;
  logic [1:0] pop;

  // input queues
  for (genvar side = 0; side < 2; side++) begin : g_input
    cme_token_queue #(
      .DEPTH((side == 0) ? FIRST_DEPTH : SECOND_DEPTH)
    ) u_queue (
      .clk(clk),
      .clk_on(clk_on),
      .rst(rst),
      .scan_en(scan_en),
      .in_valid(in_valid[side]),
      .in_token(in_token[side]),
      .pop(pop[side]),
      .head_valid(head_valid[side]),
      .head_token(head_token[side]),
      .credit(in_credit[side])
    );
  end

  // head order, key ascending, then bits 63:0 descending
  logic [191:0] order_first;
  logic [191:0] order_second;

  assign order_first = {head_token[0][255:128], ~head_token[0][63:0]};
  assign order_second = {head_token[1][255:128], ~head_token[1][63:0]};

  // second before first, as a radix-4 prefix tree, so the result is about
  // ten gates deep
  function automatic logic group_less(logic [3:0] less, logic [3:1] equal);
    return less[3] | (equal[3] & less[2]) | (equal[3] & equal[2] & less[1]) | (equal[3] & equal[2] & equal[1] & less[0]);
  endfunction

  logic [191:0] bit_less;
  logic [191:0] bit_equal;
  logic [47:0] less_4;
  logic [47:0] equal_4;
  logic [11:0] less_16;
  logic [11:0] equal_16;
  logic [2:0] less_64;
  logic [2:1] equal_64;
  logic second_less;

  assign bit_less = ~order_second & order_first;
  assign bit_equal = order_second ~^ order_first;

  always_comb begin
    for (int group = 0; group < 48; group++) begin
      less_4[group] = group_less(bit_less[4*group+:4], bit_equal[4*group+1+:3]);
      equal_4[group] = &bit_equal[4*group+:4];
    end
    for (int group = 0; group < 12; group++) begin
      less_16[group] = group_less(less_4[4*group+:4], equal_4[4*group+1+:3]);
      equal_16[group] = &equal_4[4*group+:4];
    end
    for (int group = 0; group < 3; group++) begin
      less_64[group] = group_less(less_16[4*group+:4], equal_16[4*group+1+:3]);
    end
    for (int group = 1; group < 3; group++) begin
      equal_64[group] = &equal_16[4*group+:4];
    end
    second_less = less_64[2] | (equal_64[2] & less_64[1]) | (equal_64[2] & equal_64[1] & less_64[0]);
  end

  // decision
  // An end-of-run token stays at the head of its queue and sorts after every
  // record, so the other input runs alone until it ends as well.
  logic [CREDIT_BITS-1:0] credits;
  logic ready;
  logic [1:0] ended;
  logic both_ended;
  logic second_wins;
  logic [TOKEN_BITS-1:0] winner;

  // A returning credit is spent in the cycle it arrives. It comes from a
  // register and joins the pop late, off the compare.
  assign ready = (head_valid == 2'b11) && ((credits != '0) || (out_credit != 2'b00));

  assign ended[0] = (head_token[0][TOKEN_BITS-1:RECORD_BITS] == KIND_END);
  assign ended[1] = (head_token[1][TOKEN_BITS-1:RECORD_BITS] == KIND_END);
  assign both_ended = ended[0] && ended[1];
  assign second_wins = ended[0] || (!ended[1] && second_less);

  assign pop[0] = ready && (!second_wins || both_ended);
  assign pop[1] = ready && second_wins;
  assign winner = second_wins ? head_token[1] : head_token[0];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(OUT_CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(ready) + CREDIT_BITS'(out_credit);
    end
  end

  // output
  // Below the root the winner goes straight into an entry of the parent's
  // queue. The root keeps a register toward the filter and the packer.
  if (OUT_REGISTER) begin : g_register
    logic out_clk;

    cme_clock_gate u_out_gate (
      .clk(clk),
      .enable(clk_on & (ready || rst)),
      .scan_en(scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_token <= winner;
    end

    always_ff @(posedge unit_clk) begin
      if (rst) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= ready;
      end
    end
  end else begin : g_direct
    assign out_valid = ready;
    assign out_token = winner;
  end

  assign busy = (head_valid != 2'b00) || out_valid || (in_credit != 2'b00);

endmodule
