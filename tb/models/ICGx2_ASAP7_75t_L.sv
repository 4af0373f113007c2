module ICGx2_ASAP7_75t_L (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  reg open;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
