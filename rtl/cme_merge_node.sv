module cme_merge_node
  import cme_pkg::*;
#(
  parameter int IN_DEPTH = LEAF_CREDITS,
  parameter int OUT_CREDITS = LEAF_CREDITS
) (
  input  logic clk,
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

  localparam int CREDIT_BITS = $clog2(OUT_CREDITS + 1);

  logic [1:0] head_valid;
  logic [1:0][TOKEN_BITS-1:0] head_token;
  logic [1:0] pop;

  // input queues
  for (genvar side = 0; side < 2; side++) begin : g_input
    cme_token_queue #(
      .DEPTH(IN_DEPTH)
    ) u_queue (
      .clk(clk),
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

  // head compare
  // An end-of-run token stays at the head of its queue and sorts after every
  // record, so the other input runs alone until it ends as well.
  logic [CREDIT_BITS-1:0] credits;
  logic ready;
  logic [1:0] ended;
  logic [191:0] order_first;
  logic [191:0] order_second;
  logic second_wins;
  logic both_ended;

  // A returning credit is spent in the cycle it arrives. It comes from a
  // register and joins the pop late, off the compare.
  assign ready = (head_valid == 2'b11) && ((credits != '0) || (out_credit != 2'b00));

  assign ended[0] = (head_token[0][TOKEN_BITS-1:RECORD_BITS] == KIND_END);
  assign ended[1] = (head_token[1][TOKEN_BITS-1:RECORD_BITS] == KIND_END);
  assign both_ended = ended[0] && ended[1];

  // key ascending, then bits 63:0 descending
  assign order_first = {head_token[0][255:128], ~head_token[0][63:0]};
  assign order_second = {head_token[1][255:128], ~head_token[1][63:0]};

  assign second_wins = ended[0] || (!ended[1] && (order_second < order_first));

  // pop
  assign pop[0] = ready && (!second_wins || both_ended);
  assign pop[1] = ready && second_wins;

  // output register
  logic out_clk;

  cme_clock_gate u_out_gate (
    .clk(clk),
    .enable(ready || rst),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_token <= second_wins ? head_token[1] : head_token[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      credits <= CREDIT_BITS'(OUT_CREDITS);
    end else begin
      out_valid <= ready;
      credits <= credits - CREDIT_BITS'(ready) + CREDIT_BITS'(out_credit);
    end
  end

  assign busy = (head_valid != 2'b00) || out_valid;

endmodule
