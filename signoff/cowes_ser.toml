# Cowes-SER sign-off configuration

include = "signoff/cowes_ser.limits.toml"
design = "design.json"

[files]
synth = "build/cowes_ser/synth/cowes_ser.v"
def = "build/cowes_ser/final/cowes_ser.def"
gds = "build/cowes_ser/final/cowes_ser.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cowes_ser_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cowes_ser_shift.sdc"]

# Macros and their simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan ports, the project's own budget: half the core period in func,
# 4 ns of the 10 ns tester clock in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports keep their functional budgets in scan shift
[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["s_axi_*", "desc_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Faults special to this design
[[fault]]
name = "desc_valid_without_reset"
patch = "tests/faults/desc_valid_without_reset.patch"
command = "make xcheck"
says = "a valid or ready output is unknown"
