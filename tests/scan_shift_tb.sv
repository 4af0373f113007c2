`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = `SCAN_CYCLES;

  logic core_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] pattern[CYCLES];
  int trace;

  // 100 MHz shift clock
  always #5 core_clk = ~core_clk;

  // functional inputs idle, resets released
  cme dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .reg_rst_n(1'b1),
    .rd_req_valid(),
    .rd_req_ready(1'b0),
    .rd_req_data(),
    .rd_ret_valid(1'b0),
    .rd_ret_ready(),
    .rd_ret_data(256'b0),
    .rd_ret_tag(8'b0),
    .wr_valid(),
    .wr_ready(1'b0),
    .wr_data(),
    .wr_first(),
    .wr_last(),
    .desc_valid(),
    .desc_ready(1'b0),
    .desc_data(),
    .desc_kind(),
    .job_valid(1'b0),
    .job_ready(),
    .job_data(128'b0),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_awaddr(12'b0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_wdata(32'b0),
    .axi_wstrb(4'b0),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_bresp(),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_araddr(12'b0),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .axi_rdata(),
    .axi_rresp(),
    .axi_phase(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // line c of the trace is taken just before pattern[c] is applied, so a chain
  // of L flops shows pattern[c] on line c + L
  initial begin
    $readmemh("scan_pattern.hex", pattern);
    trace = $fopen("scan_trace.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(trace);
    $finish;
  end

endmodule
