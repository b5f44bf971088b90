include = ["signoff/cru_chip.limits.toml", "signoff/cru_parts.toml"]
design = "design.json"

[files]
synth = "build/cru_chip/synth/cru_chip.v"
def = "build/cru_chip/results/ihp-sg13g2/cru_chip/base/6_final.def"
gds = "build/cru_chip/results/ihp-sg13g2/cru_chip/base/6_final.gds"
