module cme_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  // assertion is synchronized as well as release, so every register sees the reset at one edge
  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first <= ~reset_n;
    second <= first;
  end

  assign reset = second;

endmodule
