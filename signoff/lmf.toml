include = "signoff/lmf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/lmf/synth/lmf.v"
def = "build/lmf/final/lmf.def"
gds = "build/lmf/final/lmf.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lmf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmf_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
