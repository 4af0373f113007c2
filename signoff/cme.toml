include = "signoff/cme.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/8_final.def"
gds = "build/flow/8_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after the first global placement"

[power]
workload = "test=workload"
