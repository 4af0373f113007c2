include = "signoff/cme.limits.toml"
design = "design.json"
patience = 3

# the flow's build folder; make signoff uses the default
[vars]
flow = "build/flow"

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

# Assumed bump array on M9, as derived in the plan's power grid section: one
# site on every second strap pair (43.2 um pitch), in five rows of the frozen
# 270.27 um height (54.054 um pitch), each site feeding its rail's strap.
sources.VDD = [["M9", 28.8, 27.027], ["M9", 28.8, 81.081], ["M9", 28.8, 135.135], ["M9", 28.8, 189.189], ["M9", 28.8, 243.243], ["M9", 72.0, 27.027], ["M9", 72.0, 81.081], ["M9", 72.0, 135.135], ["M9", 72.0, 189.189], ["M9", 72.0, 243.243], ["M9", 115.2, 27.027], ["M9", 115.2, 81.081], ["M9", 115.2, 135.135], ["M9", 115.2, 189.189], ["M9", 115.2, 243.243], ["M9", 158.4, 27.027], ["M9", 158.4, 81.081], ["M9", 158.4, 135.135], ["M9", 158.4, 189.189], ["M9", 158.4, 243.243], ["M9", 201.6, 27.027], ["M9", 201.6, 81.081], ["M9", 201.6, 135.135], ["M9", 201.6, 189.189], ["M9", 201.6, 243.243], ["M9", 244.8, 27.027], ["M9", 244.8, 81.081], ["M9", 244.8, 135.135], ["M9", 244.8, 189.189], ["M9", 244.8, 243.243]]
sources.VSS = [["M9", 25.6, 27.027], ["M9", 25.6, 81.081], ["M9", 25.6, 135.135], ["M9", 25.6, 189.189], ["M9", 25.6, 243.243], ["M9", 68.8, 27.027], ["M9", 68.8, 81.081], ["M9", 68.8, 135.135], ["M9", 68.8, 189.189], ["M9", 68.8, 243.243], ["M9", 112.0, 27.027], ["M9", 112.0, 81.081], ["M9", 112.0, 135.135], ["M9", 112.0, 189.189], ["M9", 112.0, 243.243], ["M9", 155.2, 27.027], ["M9", 155.2, 81.081], ["M9", 155.2, 135.135], ["M9", 155.2, 189.189], ["M9", 155.2, 243.243], ["M9", 198.4, 27.027], ["M9", 198.4, 81.081], ["M9", 198.4, 135.135], ["M9", 198.4, 189.189], ["M9", 198.4, 243.243], ["M9", 241.6, 27.027], ["M9", 241.6, 81.081], ["M9", 241.6, 135.135], ["M9", 241.6, 189.189], ["M9", 241.6, 243.243]]
