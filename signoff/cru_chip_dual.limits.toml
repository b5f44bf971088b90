kind = "block"
kit = "ihp-sg13g2"

# two-lane part: twice its planned 40,000 cells (39,358 in the two-lane trial synthesis), since synthesis settings alone move the count by half
cells = 80000

[limits]
# 2% at 1.25 times the stress workload's power; static drop scales with current, and sign-off measures at 1.0 times
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# core clock
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_core"
modes = ["capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# link clock
[[timing.clock]]
name = "clk_link"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_link"
modes = ["capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_link"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# test clock
[[timing.clock]]
name = "clk_tck"
modes = ["func", "bist", "shift", "capture"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.2]

# link input, against the forwarded link clock at its pin
[[timing.port]]
name = ["lin_data*", "lin_valid", "lin_frame"]
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
against = "pin"

# link output, against the forwarded output clock at its pin
[[timing.port]]
name = ["lout_z*", "lout_valid", "lout_frame"]
modes = ["func", "bist"]
output_ns = [1.0, 5.0]
against = "pin"

# test access port
[[timing.port]]
name = ["jtag_tms", "jtag_tdi", "jtag_trst_n"]
modes = ["func", "bist", "shift", "capture"]
input_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "jtag_tdo"
modes = ["func", "bist", "shift", "capture"]
output_pct = [0.0, 40.0]
against = "pin"

# board load on every output
[[timing.port]]
name = "*"
load_ff = 10000.0

# sustained stress workload, 2,048 points a profile; the budget is 3,000 / lanes, and this part has two lanes
[[goal]]
figure = "bench_profile_cycles"
max = 1500

# outline at 53% utilization of the core less the keep-out in the routed layout: the two-lane trial's cells and
# memories, grown as release 1.0's did from placement to routing, need a die of about 2,502 um square; the ceiling is
# 2,505 x 2,505 um, near square
[[goal]]
figure = "die_area_um2"
max = 6275025
