module cme_prefetch_pair (
  input  logic clk,
  input  logic clk_on,
  input  logic rst,
  input  logic scan_en,
  input  logic [1:0] write_offer,
  input  logic [1:0] write_valid,
  input  logic [255:0] write_data,
  output logic [1:0] write_ready,
  input  logic [1:0] read_request,
  output logic [1:0] read_grant,
  output logic [255:0] read_data,
  output logic [1:0] ring_full,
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

  // ring pointers, bit 6 tells a full ring from an empty one
  logic [1:0][6:0] write_pointer;
  logic [1:0][6:0] read_pointer;

  logic hold_valid;
  logic hold_run;
  logic [6:0] hold_pointer;
  logic [255:0] hold_data;

  logic read_last;
  logic read_last_macro;
  logic grant_last;

  // slots readable per run
  logic [1:0][6:0] frontier;
  logic [1:0] readable;
  logic [1:0] contender;

  always_comb begin
    for (int run = 0; run < 2; run++) begin
      frontier[run] = (hold_valid && hold_run == 1'(run)) ? hold_pointer : write_pointer[run];
      readable[run] = frontier[run] != read_pointer[run];
      ring_full[run] = frontier[run] - read_pointer[run] == 7'd64;
      contender[run] = read_request[run] && readable[run];
    end
  end

  // one read a cycle; with the holding register full, a read that leaves its macro free goes first
  logic read_any;
  logic read_run;
  logic read_macro;
  logic hold_macro;

  assign hold_macro = hold_pointer[0];

  always_comb begin
    read_run = 1'b0;
    if (contender[0] && contender[1]) begin
      if (hold_valid && read_pointer[0][0] != read_pointer[1][0]) begin
        read_run = read_pointer[0][0] == hold_macro;
      end else begin
        read_run = ~grant_last;
      end
    end else begin
      read_run = contender[1];
    end
  end

  assign read_any = |contender;
  assign read_macro = read_pointer[read_run][0];
  assign read_grant = {read_any && read_run, read_any && !read_run};

  // writes take the macro that is not read, or wait in the holding register
  logic hold_drain;
  logic [1:0] direct_ok;
  logic write_any;
  logic write_run;
  logic write_macro;
  logic write_direct;
  logic write_hold;
  logic hold_take;

  assign hold_drain = hold_valid && !(read_any && read_macro == hold_macro);

  always_comb begin
    for (int run = 0; run < 2; run++) begin
      direct_ok[run] = !(read_any && read_macro == write_pointer[run][0])
                       && !(hold_drain && hold_macro == write_pointer[run][0]);
      write_ready[run] = direct_ok[run] || !hold_valid || hold_drain;
    end
  end

  // run and slot follow the beat on offer, whether or not the reader has
  // cleared it yet, so only the macro enables and the pointers wait for it
  assign write_any = |write_valid;
  assign write_run = write_offer[1];
  assign write_macro = write_pointer[write_run][0];
  assign write_direct = write_any && direct_ok[write_run];
  assign write_hold = write_any && !direct_ok[write_run];
  assign hold_take = (|write_offer) && !direct_ok[write_run] && (!hold_valid || hold_drain);

  // macro ports
  logic [1:0] macro_enable;
  logic [1:0] macro_write;
  logic [1:0][5:0] macro_address;
  logic [1:0][255:0] macro_write_data;
  logic [1:0][255:0] macro_read_data;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      logic reading;
      logic draining;
      logic direct;
      reading = read_any && read_macro == 1'(macro);
      draining = hold_drain && hold_macro == 1'(macro);
      direct = write_direct && write_macro == 1'(macro);
      macro_enable[macro] = reading || draining || direct;
      macro_write[macro] = draining || direct;
      if (reading) begin
        macro_address[macro] = {read_run, read_pointer[read_run][5:1]};
      end else if (draining) begin
        macro_address[macro] = {hold_run, hold_pointer[5:1]};
      end else begin
        macro_address[macro] = {write_run, write_pointer[write_run][5:1]};
      end
      macro_write_data[macro] = draining ? hold_data : write_data;
    end
  end

  cme_sram_64x256 u_macro0 (
    .clk(unit_clk),
    .enable(macro_enable[0]),
    .write(macro_write[0]),
    .address(macro_address[0]),
    .write_data(macro_write_data[0]),
    .read_data(macro_read_data[0])
  );

  cme_sram_64x256 u_macro1 (
    .clk(unit_clk),
    .enable(macro_enable[1]),
    .write(macro_write[1]),
    .address(macro_address[1]),
    .write_data(macro_write_data[1]),
    .read_data(macro_read_data[1])
  );

  // pointers and holding register
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      hold_valid <= 1'b0;
      hold_run <= 1'b0;
      hold_pointer <= '0;
      grant_last <= 1'b0;
      read_last <= 1'b0;
      read_last_macro <= 1'b0;
    end else begin
      if (write_any) begin
        write_pointer[write_run] <= write_pointer[write_run] + 7'd1;
      end
      if (read_any) begin
        read_pointer[read_run] <= read_pointer[read_run] + 7'd1;
        grant_last <= read_run;
      end
      if (write_hold) begin
        hold_valid <= 1'b1;
        hold_run <= write_run;
        hold_pointer <= write_pointer[write_run];
      end else if (hold_drain) begin
        hold_valid <= 1'b0;
      end
      read_last <= read_any;
      read_last_macro <= read_macro;
    end
  end

  logic hold_clk;

  cme_clock_gate u_hold_gate (
    .clk(clk),
    .enable(clk_on & (hold_take || rst)),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= write_data;
  end

  // read capture
  logic capture_clk;

  cme_clock_gate u_capture_gate (
    .clk(clk),
    .enable(clk_on & (read_last || rst)),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (read_last) begin
      read_data <= macro_read_data[read_last_macro];
    end
  end

  assign busy = hold_valid || read_last;

endmodule
