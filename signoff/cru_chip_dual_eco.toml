include = ["signoff/cru_chip_dual.limits.toml", "signoff/cru_parts.toml"]
name = "cru_chip_dual-eco"
design = "build/cru_chip_dual/eco/design.json"

# the ECO of release 1.5's routed layout (flow/eco.mk): the patched RTL's synthesis as the
# equivalence reference, the final layout of the variant eco and its patched constraints
[files]
synth = "build/cru_chip_dual/eco/synth/cru_chip_dual.v"
def = "build/cru_chip_dual/results/ihp-sg13g2/cru_chip_dual/eco/6_final.def"
gds = "build/cru_chip_dual/results/ihp-sg13g2/cru_chip_dual/eco/6_final.gds"

# modes, func first as the main one
[[mode]]
name = "func"
sdc = ["build/cru_chip_dual/eco/constraints/cru_chip_func.sdc"]

[[mode]]
name = "bist"
sdc = ["build/cru_chip_dual/eco/constraints/cru_chip_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["build/cru_chip_dual/eco/constraints/cru_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/cru_chip_dual/eco/constraints/cru_chip_capture.sdc"]

[power]
workload = "test=workload"
from_ns = 1901290.3
to_ns = 1965070.3

# The swap changes the master of the 19 link output pads and nothing else. Their footprint and pin
# shapes are those of the cells that they replace, so no wire, fill or placement moves, and the
# netlist differs from the release's in those masters alone.
[frozen]
start = "build/cru_chip_dual/results/ihp-sg13g2/cru_chip_dual/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "output link drive ECO on release 1.5's routed database; only the link output pads' masters change"

# The ECO's own targets: the 19 link output pads swapped and nothing else touched. Its bounce target,
# 0.4 V on a quiet link output at 2.5 nH per I/O supply pad at every corner, is make final-ssn's.
[[goal]]
figure = "cells_resized"
min = 19
max = 19

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
