Output link drive, constraints: the board-facing slew limit follows the 16 mA cells' edge
(run record Output switching noise). Applied by make to a copy of constraints/.

--- a/constraints/cru_chip_common.tcl
+++ b/constraints/cru_chip_common.tcl
@@ -21,11 +21,14 @@
 # slew
 # The timer holds each pin to the least of the design's limit, its port's and its Liberty's, so a
 # port cannot be given more than the design. The design's limit is therefore the board-facing one.
-# The output pads drive the 10 pF load with 1.91 ns edges at the slow corner, inside their delay
-# tables and their pins' own 2.5 ns. The link outputs need edges within a fifth of the 10 ns link
-# period; the host outputs run at 10 MHz at most (SPI, TCK) and need less. The layout repairs the
-# core to 1.2 ns on its own.
-set_max_transition 2.0 [current_design]
+# The link outputs' 16 mA cells drive the 10 pF load with 2.81 ns edges at the slow corner, which
+# the link's switching noise calls for (run record Output switching noise). An edge of the link
+# must end within half the 10 ns link period with a fifth in hand, 4.0 ns from 10% to 90% and so
+# 3.0 ns from 20% to 80%, the timer's thresholds. The 30 mA cells of the host outputs take 1.91 ns.
+# The standard cells are held to their Liberty's 2.5 ns. Before this ECO the layout repaired the
+# core's slew to the design's 2.0 ns with 10% in hand in the one-lane part and to 1.2 ns in the
+# two-lane part (flow/parts.mk), where the release's constraints say 1.2 ns for both.
+set_max_transition 3.0 [current_design]
 
 # link input
 set link_inputs [get_ports {lin_data* lin_valid lin_frame}]
