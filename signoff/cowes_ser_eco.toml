# Cowes-SER page-boundary revision

include = "signoff/cowes_ser_eco.limits.toml"
design = "eco/design.json"

[files]
synth = "build/cowes_ser_eco/synth/cowes_ser.v"
def = "build/cowes_ser_eco/final/cowes_ser.def"
gds = "build/cowes_ser_eco/final/cowes_ser.gds"

# The revision is a change on the base revision's routed database
[frozen]
start = "build/cowes_ser/final/cowes_ser.def"
keep = ["pins", "pin_order", "outline"]
reason = "macro placement, pins and the clock tree are frozen for the page-boundary change"
