include = ["signoff/nelson_qm.limits.toml", "signoff/nelson_qm.shared.toml", "signoff/nelson_qm.modes.toml"]
design = "build/eco/pool_empty/design.json"

# the patched copy's synthesis, which the metal change must equal, and its layout
[files]
synth = "build/eco/pool_empty/synth/nelson_qm.v"
def = "build/eco/pool_empty/flow/nelson_qm.final.def"
gds = "build/eco/pool_empty/flow/nelson_qm.gds"

# the spare base's routed layout, whose base layers the change must keep
[frozen]
start = "build/eco/spares/flow/nelson_qm.final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]

# targets from the estimates in runs/eco-pool-empty.rst, in sign-off's terms
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150
