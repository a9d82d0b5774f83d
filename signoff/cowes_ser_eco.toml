# Cowes-SER page-boundary revision

include = "signoff/cowes_ser_eco.limits.toml"
design = "design.json"

[files]
synth = "build/cowes_ser_eco/synth/cowes_ser.v"
def = "build/cowes_ser_eco/final/cowes_ser.def"
gds = "build/cowes_ser_eco/final/cowes_ser.gds"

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

# The revision is a change on the base revision's routed database
[frozen]
start = "build/cowes_ser/final/cowes_ser.def"
keep = ["pins", "pin_order", "outline"]
reason = "macro placement, pins and the clock tree are frozen for the page-boundary change"

# Page-boundary runs, beyond the twelve runs that the design's bench allows
[[extra_bench]]
top = "cowes_ser_tb"
files = ["model/cowes_model_pkg.sv", "tb/cowes_tb_dma.sv", "tb/cowes_tb_fabric.sv", "tb/cowes_tb_ring.sv", "tb/cowes_tb_scoreboard.sv", "tb/cowes_tb_workloads.sv", "tb/cowes_ser_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=page_split", "+test=page_rate"]
