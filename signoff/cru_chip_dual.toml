include = ["signoff/cru_chip_dual.limits.toml", "signoff/cru_parts.toml"]
design = "designs/cru_chip_dual.json"

[files]
synth = "build/cru_chip_dual/synth/cru_chip_dual.v"
def = "build/cru_chip_dual/results/ihp-sg13g2/cru_chip_dual/base/6_final.def"
gds = "build/cru_chip_dual/results/ihp-sg13g2/cru_chip_dual/base/6_final.gds"
