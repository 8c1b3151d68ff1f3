include = ["signoff/nelson_qm.limits.toml", "signoff/nelson_qm.shared.toml", "signoff/nelson_qm.modes.toml"]
design = "build/eco/watermarks/design.json"

# release 1.1's synthesis, which the spare cells leave unchanged, and the layout with the spares
[files]
synth = "build/eco/watermarks/synth/nelson_qm.v"
def = "build/eco/spares/flow/nelson_qm.final.def"
gds = "build/eco/spares/flow/nelson_qm.gds"

# release 1.1's routed layout, which the spares must leave in place
[frozen]
start = "build/eco/watermarks/flow/nelson_qm.final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# targets in sign-off's terms (fill cells not counted), with the margins given in runs/eco-spares.rst
[[goal]]
figure = "cells_added"
max = 560

[[goal]]
figure = "nets_rerouted"
max = 350

[[goal]]
figure = "cells_moved"
max = 0
