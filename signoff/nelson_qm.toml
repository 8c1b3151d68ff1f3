include = ["signoff/nelson_qm.limits.toml", "signoff/nelson_qm.shared.toml", "signoff/nelson_qm.modes.toml"]
design = "design.json"

[files]
synth = "build/synth/nelson_qm.v"
def = "build/flow/nelson_qm.final.def"
gds = "build/flow/nelson_qm.gds"
