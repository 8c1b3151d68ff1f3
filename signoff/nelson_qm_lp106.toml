include = ["signoff/nelson_qm_lp106.limits.toml", "signoff/nelson_qm.shared.toml", "signoff/nelson_qm.modes.toml"]
design = "$level/design.json"

# the die's one layout, with release 1.0's constraints and the bench at 9.43 ns
[vars]
level = "build/respin/die"

[files]
synth = "$level/synth/nelson_qm.v"
def = "$level/flow/nelson_qm.final.def"
gds = "$level/flow/nelson_qm.gds"

# a drop-in replacement for release 1.2 in the same package
[frozen]
start = "build/eco/pool_empty/flow/nelson_qm.final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# core clock meter
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_meter.window_toggle"]
reason = "the arr_clk window toggle, into a two-flop synchronizer; the core_clk count is taken when the synchronized toggle changes"
