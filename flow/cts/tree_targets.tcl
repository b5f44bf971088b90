# Limits derived in the specification's Clock trees section. Insertion delays and skews are in ns
# over the registers (flops and lockup latches); the SRAM window is the memories' clock pins less
# the least insertion delay of the clock's registers.
set tree_targets {
  clk_core {
    slow {register_latency 2.00 register_skew 0.25 all_latency 2.00 all_skew 0.80 sram_window {-0.75 -0.20}}
    typ {register_latency 1.40 register_skew 0.25 all_latency 1.40 all_skew 0.65 sram_window {-0.55 -0.10}}
    fast {register_latency 1.00 register_skew 0.25 all_latency 1.00 all_skew 0.50 sram_window {-0.40 -0.05}}
  }
  clk_link {
    slow {register_latency 2.00 register_skew 0.20 all_latency 2.00 all_skew 1.00 sram_window {-1.00 0.05}}
    typ {register_latency 1.40 register_skew 0.20 all_latency 1.40 all_skew 0.75 sram_window {-0.75 0.05}}
    fast {register_latency 1.00 register_skew 0.20 all_latency 1.00 all_skew 0.55 sram_window {-0.55 0.05}}
  }
  clk_tck {
    slow {register_latency 2.00 register_skew 0.10}
    typ {register_latency 1.40 register_skew 0.10}
    fast {register_latency 1.00 register_skew 0.10}
  }
}

# The groups of the clk_link tree (flow/cts/link_groups.tcl), derived in the specification's
# Two-lane part, Link clock tree: each group's registers against a latency and a skew, the skew
# between the groups (the latest register of either against the earliest of the other), and the
# lout_clk pad's insertion delay against the transmitter's earliest register. They are judged
# where the part builds the link trunk (LINK_TRUNK), and reported without a verdict elsewhere.
set tree_groups {
  clk_link {
    slow {group_latency 2.00 group_skew 0.15 between_skew 0.20 leaf_window {-1.00 0.50}}
    typ {group_latency 1.40 group_skew 0.15 between_skew 0.20 leaf_window {-0.70 0.35}}
    fast {group_latency 1.00 group_skew 0.15 between_skew 0.20 leaf_window {-0.50 0.25}}
  }
}
