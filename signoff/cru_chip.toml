include = ["signoff/cru_chip.limits.toml", "signoff/cru_parts.toml"]
design = "design.json"

[files]
synth = "build/cru_chip/synth/cru_chip.v"
def = "build/cru_chip/results/ihp-sg13g2/cru_chip/base/6_final.def"
gds = "build/cru_chip/results/ihp-sg13g2/cru_chip/base/6_final.gds"

# modes, func first as the main one
[[mode]]
name = "func"
sdc = ["constraints/cru_chip_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cru_chip_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cru_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cru_chip_capture.sdc"]

# power at the sustained stress workload: the span of back-to-back profiles in the workload run, from
# the first beat of the second profile to the last beat sent, in ns of the run; make stress-window
# runs the bench under tests/stress_window.sv and fails unless it prints these two times
[power]
workload = "test=workload"
from_ns = 1912000.3
to_ns = 2012290.3
