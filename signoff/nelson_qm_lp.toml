include = ["signoff/nelson_qm_lp.limits.toml", "signoff/nelson_qm.shared.toml", "signoff/nelson_qm.modes.toml"]
design = "$level/design.json"

# the respin's source copy, laid out afresh from its own synthesis
[vars]
level = "build/respin/lp"

[files]
synth = "$level/synth/nelson_qm.v"
def = "$level/flow/nelson_qm.final.def"
gds = "$level/flow/nelson_qm.gds"

# a drop-in replacement for release 1.2 in the same package
[frozen]
start = "build/eco/pool_empty/flow/nelson_qm.final.def"
keep = ["ports", "pins", "pin_order", "outline"]
