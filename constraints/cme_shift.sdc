set_units -time ps -capacitance fF

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# core_clk at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk is defined on the gate output, and scan_en holds that gate open in shift,
# so it follows every core_clk pulse
create_generated_clock -name reg_clk -source [get_ports core_clk] -edges {1 2 3} \
    [get_pins u_clocks.u_reg_gate.u_icg/GCLK]
set_clock_uncertainty -setup 60 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is an input of the shift budget below, timed through its buffer
# tree to every scan flip-flop enable and clock-gate test enable. The
# layouts of releases 1.0 and 1.1 were signed off with it held at 1, and
# their configurations add that case value from a file of its own.

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 6.0 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# scan chains
set scan_in [get_ports {scan_en scan_in}]
set_input_delay {*}$core -max 4000 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 4000 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# functional ports on core_clk
set core_in [get_ports {rd_req_ready rd_ret_valid rd_ret_data rd_ret_tag wr_ready desc_ready job_valid job_data}]
set core_out [get_ports {rd_req_valid rd_req_data rd_ret_ready wr_valid wr_data wr_first wr_last
    desc_valid desc_data desc_kind job_ready axi_phase}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# register interface on reg_clk
set axi_in [get_ports {axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]
set_input_delay {*}$reg -max 4000 $axi_in
set_input_delay {*}$reg -min 0 $axi_in
set_output_delay {*}$reg -max 4000 $axi_out
set_output_delay {*}$reg -min 0 $axi_out

# asynchronous resets
# They may change at any time and are synchronized on core_clk, so only the wire to the first
# synchronizer stage is bounded and no hold check applies. The input delay only gives the
# ports a clock, and the bound replaces its setup check.
set resets [get_ports {core_rst_n reg_rst_n}]
set_input_delay 0 -clock core_clk $resets
set_max_delay 500 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
