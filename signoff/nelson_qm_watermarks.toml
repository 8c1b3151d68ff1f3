include = ["signoff/nelson_qm.limits.toml", "signoff/nelson_qm.shared.toml", "signoff/nelson_qm.modes.toml"]
design = "build/eco/watermarks/design.json"

# the patched copy's synthesis, which the ECO must equal, and the ECO's layout
[files]
synth = "build/eco/watermarks/synth/nelson_qm.v"
def = "build/eco/watermarks/flow/nelson_qm.final.def"
gds = "build/eco/watermarks/flow/nelson_qm.gds"

# release 1.0's routed layout, which the ECO must leave in place
[frozen]
start = "build/flow/nelson_qm.final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO targets, set from the estimate in runs/eco-watermarks.rst with half as much again in hand
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "nets_rerouted"
max = 450

[[goal]]
figure = "cells_moved"
max = 0
