`timescale 1ns/1ps

module reset_sim_tb;

  localparam int HOLD_CYCLES = 8;
  localparam int RETURN_LATENCY = 24;
  localparam int MAX_RUNS = `CME_RUNS;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic rd_req_valid;
  logic rd_req_ready = 1'b0;
  logic [63:0] rd_req_data;
  logic rd_ret_valid = 1'b0;
  logic rd_ret_ready;
  logic [255:0] rd_ret_data = '0;
  logic [7:0] rd_ret_tag = '0;

  logic wr_valid;
  logic wr_ready = 1'b0;
  logic [255:0] wr_data;
  logic wr_first;
  logic wr_last;
  logic desc_valid;
  logic desc_ready = 1'b0;
  logic [63:0] desc_data;
  logic [1:0] desc_kind;

  logic job_valid = 1'b0;
  logic job_ready;
  logic [127:0] job_data = '0;

  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_phase;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #0.5 core_clk = ~core_clk;

  cme dut (.*);

  // unknown outputs, sampled mid-cycle
  int cycle = 0;
  int since_release = 0;
  string phase_name = "power-up";
  bit checking = 1'b0;
  bit traffic = 1'b0;
  int misses = 0;
  int unknown_cycles[string];
  int first_cycle[string];
  string first_phase[string];

  function automatic void check(string name, logic [15:0] value, int width = 1);
    string bits = "";

    if (!$isunknown(value)) begin
      return;
    end
    if (!unknown_cycles.exists(name)) begin
      for (int index = width - 1; index >= 0; index--) begin
        bits = {bits, $sformatf("%b", value[index])};
      end
      unknown_cycles[name] = 0;
      first_cycle[name] = since_release;
      first_phase[name] = phase_name;
      $display("unknown %s = %s in cycle %0d after the %s reset", name, bits, since_release, phase_name);
    end
    unknown_cycles[name]++;
    misses++;
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      check("rd_req_valid", rd_req_valid);
      check("rd_ret_ready", rd_ret_ready);
      check("wr_valid", wr_valid);
      check("wr_first", wr_first);
      check("wr_last", wr_last);
      check("desc_valid", desc_valid);
      check("desc_kind", desc_kind, 2);
      check("job_ready", job_ready);
      check("axi_awready", axi_awready);
      check("axi_wready", axi_wready);
      check("axi_bvalid", axi_bvalid);
      check("axi_bresp", axi_bresp, 2);
      check("axi_arready", axi_arready);
      check("axi_rvalid", axi_rvalid);
      check("axi_rresp", axi_rresp, 2);
      check("axi_phase", axi_phase);
      check("scan_out", scan_out, 16);
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    since_release <= since_release + 1;
  end

  // traffic seen at the ports
  int job_beats = 0;
  int requests = 0;
  int returns = 0;
  int writes = 0;
  int descriptors = 0;
  int register_reads = 0;
  int register_writes = 0;

  always @(posedge core_clk) begin
    job_beats <= job_beats + (job_valid && job_ready === 1'b1);
    requests <= requests + (rd_req_valid === 1'b1 && rd_req_ready);
    returns <= returns + (rd_ret_valid && rd_ret_ready === 1'b1);
    writes <= writes + (wr_valid === 1'b1 && wr_ready);
    descriptors <= descriptors + (desc_valid === 1'b1 && desc_ready);
    register_reads <= register_reads + (axi_phase === 1'b1 && axi_rvalid === 1'b1 && axi_rready);
    register_writes <= register_writes + (axi_phase === 1'b1 && axi_bvalid === 1'b1 && axi_bready);
  end

  // job source
  logic [127:0] beats[$];
  byte unsigned tag = 0;

  function automatic logic [47:0] beat_address();
    return {$urandom_range(16'hFFFF), $urandom(), 5'b0} & 48'hFFFF_FFFF_FFE0;
  endfunction

  function automatic void queue_job();
    logic [127:0] beat;
    int choice = $urandom_range(9);
    int runs;

    tag++;
    beat = '0;
    if (choice < 5) begin
      runs = $urandom_range(MAX_RUNS, 1);
      beat[127:124] = 4'd1;
      beat[123:120] = runs;
      beat[119:112] = tag;
      beat[104] = $urandom_range(1);
      beats.push_back(beat);
      for (int run = 0; run < runs; run++) begin
        beat = '0;
        beat[127:124] = 4'd2;
        beat[122:120] = run;
        beat[112:104] = $urandom_range(3, 1);
        beat[95:48] = beat_address();
        beat[47:0] = beat_address();
        beats.push_back(beat);
        beat = '0;
        beat[127:124] = 4'd3;
        beat[122:120] = run;
        beat[63:0] = {$urandom(), $urandom()};
        beats.push_back(beat);
      end
    end else if (choice < 7) begin
      beat[127:124] = 4'd4;
      beat[119:112] = tag;
      beat[110:104] = $urandom_range(6, 1);
      beat[102:96] = $urandom_range(6);
      beat[95:48] = beat_address();
      beat[47:0] = beat_address();
      beats.push_back(beat);
    end else if (choice < 8) begin
      beat[127:124] = 4'd1;
      beat[119:112] = tag;
      beats.push_back(beat);
    end else begin
      beat = {$urandom(), $urandom(), $urandom(), $urandom()};
      beat[127:124] = $urandom_range(3) == 0 ? 4'd0 : 4'd3;
      beats.push_back(beat);
    end
  endfunction

  always @(posedge core_clk) begin
    if (!traffic || !core_rst_n) begin
      job_valid <= 1'b0;
      beats.delete();
    end else if (!job_valid || job_ready) begin
      if (beats.size() == 0 && $urandom_range(7) == 0) begin
        queue_job();
      end
      if (beats.size() != 0 && $urandom_range(3) != 0) begin
        job_valid <= 1'b1;
        job_data <= beats.pop_front();
      end else begin
        job_valid <= 1'b0;
      end
    end
  end

  // memory responder, one beat a cycle after a fixed latency
  typedef struct {
    int due;
    logic [7:0] tag;
  } pending_t;

  pending_t pending[$];

  always @(posedge core_clk) begin
    if (traffic) begin
      rd_req_ready <= $urandom_range(4) != 0;
      wr_ready <= $urandom_range(4) != 0;
      desc_ready <= $urandom_range(4) != 0;
    end else begin
      rd_req_ready <= 1'b0;
      wr_ready <= 1'b0;
      desc_ready <= 1'b0;
    end

    if (rd_req_valid === 1'b1 && rd_req_ready) begin
      for (int beat = 0; beat <= rd_req_data[55:52]; beat++) begin
        pending.push_back('{cycle + RETURN_LATENCY, rd_req_data[63:56]});
      end
    end

    if (!rd_ret_valid || rd_ret_ready === 1'b1) begin
      if (pending.size() != 0 && pending[0].due <= cycle && $urandom_range(7) != 0) begin
        rd_ret_valid <= 1'b1;
        rd_ret_tag <= pending[0].tag;
        rd_ret_data <= {96'b0, 32'(cycle), $urandom(), $urandom(), $urandom(), 24'(cycle), 8'h5A};
        void'(pending.pop_front());
      end else begin
        rd_ret_valid <= 1'b0;
      end
    end
  end

  // register master, moving only at reg_clk edges
  bit write_busy = 1'b0;

  function automatic logic [11:0] register_address();
    int pick = $urandom_range(19);
    return pick == 19 ? 12'h100 : 12'(pick * 4);
  endfunction

  always @(posedge core_clk) begin
    if (!traffic || !reg_rst_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_rready <= 1'b0;
      write_busy = 1'b0;
    end else if (axi_phase === 1'b1) begin
      if (axi_awvalid && axi_awready === 1'b1) begin
        axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        axi_wvalid <= 1'b0;
      end
      if (axi_bready && axi_bvalid === 1'b1) begin
        write_busy = 1'b0;
      end
      if (!write_busy && $urandom_range(5) == 0) begin
        write_busy = 1'b1;
        axi_awvalid <= 1'b1;
        axi_awaddr <= $urandom_range(1) ? 12'h004 : register_address();
        axi_wvalid <= 1'b1;
        axi_wdata <= $urandom_range(3) == 0 ? 32'h3 : 32'h1F;
        axi_wstrb <= 4'hF;
      end
      axi_bready <= $urandom_range(2) != 0;

      if (axi_arvalid && axi_arready === 1'b1) begin
        axi_arvalid <= 1'b0;
      end
      if (!axi_arvalid && $urandom_range(3) == 0) begin
        axi_arvalid <= 1'b1;
        axi_araddr <= register_address();
      end
      axi_rready <= $urandom_range(2) != 0;
    end
  end

  // reset sequence
  task automatic hold_reset(bit core, bit registers, string name);
    @(negedge core_clk);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (registers) begin
      reg_rst_n = 1'b0;
    end
    repeat (HOLD_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    phase_name = name;
    since_release = 0;
  endtask

  initial begin
    repeat (HOLD_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;
    traffic = 1'b1;
    since_release = 0;
    repeat (1600) @(posedge core_clk);

    hold_reset(1'b1, 1'b0, "core");
    repeat (1600) @(posedge core_clk);

    hold_reset(1'b0, 1'b1, "register");
    repeat (600) @(posedge core_clk);

    hold_reset(1'b1, 1'b1, "power-up");
    repeat (300) @(posedge core_clk);

    checking = 1'b0;
    foreach (unknown_cycles[name]) begin
      $display("%s unknown in %0d cycles, first in cycle %0d after the %s reset", name, unknown_cycles[name], first_cycle[name], first_phase[name]);
    end
    $display("traffic: %0d job beats, %0d read requests, %0d return beats, %0d write beats, %0d descriptors, %0d register reads, %0d register writes",
             job_beats, requests, returns, writes, descriptors, register_reads, register_writes);
    $display("checked %0d cycles, %0d unknown samples", cycle, misses);
    if (misses != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
