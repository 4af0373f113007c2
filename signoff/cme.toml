include = "signoff/cme.limits.toml"
design = "design.json"
patience = 3

# the flow's build folder; make signoff uses the default
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/8_final.def"
gds = "$flow/8_final.gds"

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

[power]
workload = "test=workload"

# An assumed bump array on M9, not a feed along every strap: every second
# strap of each rail, in five rows about 53 um apart, on the outline of the
# first routed runs (266.6 x 267.0 um).
sources.VDD = [["M9", 28.8, 26.7], ["M9", 28.8, 80.1], ["M9", 28.8, 133.5], ["M9", 28.8, 186.9], ["M9", 28.8, 240.3], ["M9", 72.0, 26.7], ["M9", 72.0, 80.1], ["M9", 72.0, 133.5], ["M9", 72.0, 186.9], ["M9", 72.0, 240.3], ["M9", 115.2, 26.7], ["M9", 115.2, 80.1], ["M9", 115.2, 133.5], ["M9", 115.2, 186.9], ["M9", 115.2, 240.3], ["M9", 158.4, 26.7], ["M9", 158.4, 80.1], ["M9", 158.4, 133.5], ["M9", 158.4, 186.9], ["M9", 158.4, 240.3], ["M9", 201.6, 26.7], ["M9", 201.6, 80.1], ["M9", 201.6, 133.5], ["M9", 201.6, 186.9], ["M9", 201.6, 240.3], ["M9", 244.8, 26.7], ["M9", 244.8, 80.1], ["M9", 244.8, 133.5], ["M9", 244.8, 186.9], ["M9", 244.8, 240.3]]
sources.VSS = [["M9", 25.6, 26.7], ["M9", 25.6, 80.1], ["M9", 25.6, 133.5], ["M9", 25.6, 186.9], ["M9", 25.6, 240.3], ["M9", 68.8, 26.7], ["M9", 68.8, 80.1], ["M9", 68.8, 133.5], ["M9", 68.8, 186.9], ["M9", 68.8, 240.3], ["M9", 112.0, 26.7], ["M9", 112.0, 80.1], ["M9", 112.0, 133.5], ["M9", 112.0, 186.9], ["M9", 112.0, 240.3], ["M9", 155.2, 26.7], ["M9", 155.2, 80.1], ["M9", 155.2, 133.5], ["M9", 155.2, 186.9], ["M9", 155.2, 240.3], ["M9", 198.4, 26.7], ["M9", 198.4, 80.1], ["M9", 198.4, 133.5], ["M9", 198.4, 186.9], ["M9", 198.4, 240.3], ["M9", 241.6, 26.7], ["M9", 241.6, 80.1], ["M9", 241.6, 133.5], ["M9", 241.6, 186.9], ["M9", 241.6, 240.3]]
