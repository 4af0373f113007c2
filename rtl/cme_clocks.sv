module cme_clocks (
  input  logic core_clk,
  input  logic core_rst,
  input  logic reg_rst,
  input  logic engine_enable,
  input  logic scan_en,
  output logic engine_on,
  output logic reg_clk,
  output logic power_rst,
  output logic axi_phase
);

  logic phase;

  assign power_rst = core_rst & reg_rst;

  // reg_clk phase
  always_ff @(posedge core_clk) begin
    phase <= power_rst ? 1'b1 : ~phase;
  end

  // same logic as the phase, kept as a second flip-flop so it can be placed at the pin
  always_ff @(posedge core_clk) begin
    axi_phase <= power_rst ? 1'b1 : ~axi_phase;
  end

  // The engine's root enable has no gate of its own. Every gate of the
  // engine units takes it into its enable, so one gate stands between the
  // port and any engine register.
  assign engine_on = engine_enable | core_rst;

  // reg_clk gate
  cme_clock_gate u_reg_gate (
    .clk(core_clk),
    .enable(phase),
    .scan_en(scan_en),
    .gated_clk(reg_clk)
  );

endmodule
