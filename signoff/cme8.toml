include = "signoff/cme8.limits.toml"
design = "designs/cme8.json"
patience = 5

# the eight-run build, beside the six-run one
[vars]
flow = "build/cme8/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/9_grid.def"
gds = "$flow/9_grid.gds"

[[mode]]
name = "func"
sdc = ["constraints/cme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cme_shift.sdc"]

# the kit ships no model for the 64x256 macro, and its 256x64 model ORs writes
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "reg_rst_n"]
reason = "both resets are asynchronous pins, synchronized on core_clk for assertion and release"

# inputs that the interface reserves or ignores
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]", "job_data[103]"]
reason = "the interface ignores AXI address bits 1:0 (word access), has no register field above bit 4 of the write data or in strobe bytes 1 to 3, and reserves bit 103 in every job beat kind"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after the first global placement"

# hold at every corner and mode at least 10 ps, the block's share of the 4 to
# 6 ps that flat timing of the chip reads worse
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[power]
workload = "test=workload"

# Assumed bump array on M9, as derived in the plan's power grid section for
# cme8: one site on every second strap pair (43.2 um pitch), in six rows of
# the frozen 299.970 um height (49.995 um pitch), each site feeding its
# rail's strap.
sources.VDD = [["M9", 28.8, 24.9975], ["M9", 28.8, 74.9925], ["M9", 28.8, 124.9875], ["M9", 28.8, 174.9825], ["M9", 28.8, 224.9775], ["M9", 28.8, 274.9725], ["M9", 72.0, 24.9975], ["M9", 72.0, 74.9925], ["M9", 72.0, 124.9875], ["M9", 72.0, 174.9825], ["M9", 72.0, 224.9775], ["M9", 72.0, 274.9725], ["M9", 115.2, 24.9975], ["M9", 115.2, 74.9925], ["M9", 115.2, 124.9875], ["M9", 115.2, 174.9825], ["M9", 115.2, 224.9775], ["M9", 115.2, 274.9725], ["M9", 158.4, 24.9975], ["M9", 158.4, 74.9925], ["M9", 158.4, 124.9875], ["M9", 158.4, 174.9825], ["M9", 158.4, 224.9775], ["M9", 158.4, 274.9725], ["M9", 201.6, 24.9975], ["M9", 201.6, 74.9925], ["M9", 201.6, 124.9875], ["M9", 201.6, 174.9825], ["M9", 201.6, 224.9775], ["M9", 201.6, 274.9725], ["M9", 244.8, 24.9975], ["M9", 244.8, 74.9925], ["M9", 244.8, 124.9875], ["M9", 244.8, 174.9825], ["M9", 244.8, 224.9775], ["M9", 244.8, 274.9725], ["M9", 288.0, 24.9975], ["M9", 288.0, 74.9925], ["M9", 288.0, 124.9875], ["M9", 288.0, 174.9825], ["M9", 288.0, 224.9775], ["M9", 288.0, 274.9725]]
sources.VSS = [["M9", 25.6, 24.9975], ["M9", 25.6, 74.9925], ["M9", 25.6, 124.9875], ["M9", 25.6, 174.9825], ["M9", 25.6, 224.9775], ["M9", 25.6, 274.9725], ["M9", 68.8, 24.9975], ["M9", 68.8, 74.9925], ["M9", 68.8, 124.9875], ["M9", 68.8, 174.9825], ["M9", 68.8, 224.9775], ["M9", 68.8, 274.9725], ["M9", 112.0, 24.9975], ["M9", 112.0, 74.9925], ["M9", 112.0, 124.9875], ["M9", 112.0, 174.9825], ["M9", 112.0, 224.9775], ["M9", 112.0, 274.9725], ["M9", 155.2, 24.9975], ["M9", 155.2, 74.9925], ["M9", 155.2, 124.9875], ["M9", 155.2, 174.9825], ["M9", 155.2, 224.9775], ["M9", 155.2, 274.9725], ["M9", 198.4, 24.9975], ["M9", 198.4, 74.9925], ["M9", 198.4, 124.9875], ["M9", 198.4, 174.9825], ["M9", 198.4, 224.9775], ["M9", 198.4, 274.9725], ["M9", 241.6, 24.9975], ["M9", 241.6, 74.9925], ["M9", 241.6, 124.9875], ["M9", 241.6, 174.9825], ["M9", 241.6, 224.9775], ["M9", 241.6, 274.9725], ["M9", 284.8, 24.9975], ["M9", 284.8, 74.9925], ["M9", 284.8, 124.9875], ["M9", 284.8, 174.9825], ["M9", 284.8, 224.9775], ["M9", 284.8, 274.9725]]
