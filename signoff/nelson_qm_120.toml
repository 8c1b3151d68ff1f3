include = ["signoff/nelson_qm_120.limits.toml", "signoff/nelson_qm.shared.toml", "signoff/nelson_qm_120.modes.toml"]
design = "build/grade/120/design.json"

# the grade's own synthesis and layout
[files]
synth = "build/grade/120/synth/nelson_qm.v"
def = "build/grade/120/flow/nelson_qm.final.def"
gds = "build/grade/120/flow/nelson_qm.gds"

# a drop-in replacement for release 1.2 in the same package
[frozen]
start = "build/eco/pool_empty/flow/nelson_qm.final.def"
keep = ["ports", "pins", "pin_order", "outline"]
