module cme_merge_tree
  import cme_pkg::*;
#(
  parameter int RUNS = 8
) (
  input  logic clk,
  input  logic clk_on,
  input  logic rst,
  input  logic scan_en,
  input  logic [RUNS-1:0] leaf_valid,
  input  logic [RUNS-1:0][TOKEN_BITS-1:0] leaf_token,
  output logic [RUNS-1:0] leaf_credit,
  output logic root_valid,
  output logic [TOKEN_BITS-1:0] root_token,
  input  logic root_credit,
  input  logic drop_credit,
  output logic count_records_in,
  output logic busy
);

  localparam int LEAVES = RUNS / 2;
  localparam int NODES = RUNS - 1;
  localparam int ROOT = NODES - 1;

  // With an odd run count the last run has no leaf node. Its stream is
  // numbered after the nodes and enters an upper node through a queue of
  // leaf depth.
  localparam int LONE = NODES;
  localparam int STREAMS = NODES + RUNS % 2;

  // A node below the root writes its winner straight into an entry of its
  // parent's queue. With a credit spent in the cycle it returns, the round
  // trip is two cycles, so two entries keep up with an input that wins every
  // cycle.
  localparam int INNER_CREDITS = 2;

  // Nodes are numbered level by level. Each level pairs its streams in run
  // order and carries an odd last stream up to the next level, so input 0 of
  // every node always holds the lower-numbered runs and ties resolve in run
  // order also when RUNS is not a power of two.
  function automatic int child(int node, int side);
    int first;
    int paired;
    int carry;
    int next;
    int length;
    int index;
    first = 0;
    paired = LEAVES;
    carry = (RUNS % 2 == 1) ? LONE : -1;
    next = LEAVES;
    child = -1;
    length = LEAVES + RUNS % 2;
    while (length > 1) begin
      for (index = 0; index < length / 2; index++) begin
        if (next + index == node) begin
          child = (2 * index + side < paired) ? first + 2 * index + side : carry;
        end
      end
      if (length % 2 == 1) begin
        carry = (length - 1 < paired) ? first + length - 1 : carry;
      end else begin
        carry = -1;
      end
      first = next;
      paired = length / 2;
      next = next + length / 2;
      length = paired + ((carry >= 0) ? 1 : 0);
    end
  endfunction

  logic [STREAMS-1:0] node_valid;
  logic [STREAMS-1:0][TOKEN_BITS-1:0] node_token;
  logic [STREAMS-1:0] node_credit;
  logic [NODES-1:0] node_busy;
  logic [1:0] root_returned;

  // the packer and the filter can each free a root slot in one cycle
  assign root_returned = {root_credit && drop_credit, root_credit ^ drop_credit};

  // leaf nodes
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    cme_merge_node #(
      .FIRST_DEPTH(LEAF_CREDITS),
      .SECOND_DEPTH(LEAF_CREDITS),
      .OUT_CREDITS((leaf == ROOT) ? ROOT_CREDITS : INNER_CREDITS),
      .OUT_REGISTER(leaf == ROOT)
    ) u_node (
      .clk(clk),
      .clk_on(clk_on),
      .rst(rst),
      .scan_en(scan_en),
      .in_valid(leaf_valid[2*leaf+1:2*leaf]),
      .in_token(leaf_token[2*leaf+1:2*leaf]),
      .in_credit(leaf_credit[2*leaf+1:2*leaf]),
      .out_valid(node_valid[leaf]),
      .out_token(node_token[leaf]),
      .out_credit((leaf == ROOT) ? root_returned : {1'b0, node_credit[leaf]}),
      .busy(node_busy[leaf])
    );
  end

  // upper nodes
  for (genvar node = LEAVES; node < NODES; node++) begin : g_upper
    localparam int FIRST = child(node, 0);
    localparam int SECOND = child(node, 1);

    logic [1:0] credit;

    cme_merge_node #(
      .FIRST_DEPTH((FIRST == LONE) ? LEAF_CREDITS : INNER_CREDITS),
      .SECOND_DEPTH((SECOND == LONE) ? LEAF_CREDITS : INNER_CREDITS),
      .OUT_CREDITS((node == ROOT) ? ROOT_CREDITS : INNER_CREDITS),
      .OUT_REGISTER(node == ROOT)
    ) u_node (
      .clk(clk),
      .clk_on(clk_on),
      .rst(rst),
      .scan_en(scan_en),
      .in_valid({node_valid[SECOND], node_valid[FIRST]}),
      .in_token({node_token[SECOND], node_token[FIRST]}),
      .in_credit(credit),
      .out_valid(node_valid[node]),
      .out_token(node_token[node]),
      .out_credit((node == ROOT) ? root_returned : {1'b0, node_credit[node]}),
      .busy(node_busy[node])
    );

    assign node_credit[FIRST] = credit[0];
    assign node_credit[SECOND] = credit[1];
  end

  if (RUNS % 2 == 1) begin : g_lone
    assign node_valid[LONE] = leaf_valid[RUNS-1];
    assign node_token[LONE] = leaf_token[RUNS-1];
    assign leaf_credit[RUNS-1] = node_credit[LONE];
  end

  // the root credit has no node above it
  assign node_credit[ROOT] = 1'b0;

  assign root_valid = node_valid[ROOT];
  assign root_token = node_token[ROOT];
  assign count_records_in = root_valid && (root_token[TOKEN_BITS-1:RECORD_BITS] == KIND_RECORD);
  assign busy = |node_busy;

endmodule
