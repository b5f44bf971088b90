.PHONY: final-fill-timing final-ir final-em final-test-power final-test-power-bist final-test-power-shift

# Setup at the slow corner and hold at the fast corner in every mode, with the metal fill. The fill
# is drawn into the GDS after extraction, so its squares are read back into the final database and
# extracted again. Every mode is timed even when another fails.
FILL_TIMING_MODES := func bist shift capture

final-fill-timing: finish
	rm -f $(RESULTS)/6_final_fill.txt $(RESULTS)/6_final_fill.spef $(REPORTS)/6_final_fill_timing*.rpt
	klayout -b -r $(abspath flow/report/fill_shapes.py) -rd gds_path=$(RESULTS)/6_final.gds \
	  -rd output=$(RESULTS)/6_final_fill.txt 2>&1 | tee $(LOGS)/6_final_fill_shapes.log
	$(LATE_FLOW) run RUN_SCRIPT=$(abspath flow/report/fill_extract.tcl) STAGE_NAME=6_final \
	  RUN_LOG_NAME_STEM=6_final_fill_extract FILL_SHAPES=$(RESULTS)/6_final_fill.txt
	status=0; \
	for mode in $(FILL_TIMING_MODES); do \
	  for corner in slow fast; do \
	    $(LATE_FLOW) run RUN_SCRIPT=$(abspath flow/report/fill_timing.tcl) STAGE_NAME=6_final \
	      RUN_LOG_NAME_STEM=6_final_fill_timing_$${mode}_$${corner} TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	      CONSTRAINTS_DIR=$(CONSTRAINTS_PATH) || status=1; \
	  done; \
	done; \
	summary=$(REPORTS)/6_final_fill_timing.rpt; \
	head -n 1 $(REPORTS)/6_final_fill_timing_func_slow.rpt > $$summary || status=1; \
	for mode in $(FILL_TIMING_MODES); do \
	  for corner in slow fast; do \
	    sed -n 2,3p $(REPORTS)/6_final_fill_timing_$${mode}_$${corner}.rpt >> $$summary || status=1; \
	  done; \
	done; \
	cat $$summary; \
	exit $$status

# Static IR drop per rail, and the current in every piece of the supply grid, every supply pad and
# its strap against the technology LEF's limits, at 1.25 times the stress workload's power and fed
# from the supply pads alone. The power and its spread over the cells are sign-off's, from the
# workload's stress window, so sign-off runs first.
SIGNOFF_DIR := $(abspath build)/signoff/$(PART)$(if $(filter eco,$(FLOW_VARIANT)),-eco)
SIGNOFF_REPORT := $(SIGNOFF_DIR)/report.json
GRID_LOAD = POWER_SCALE=1.25 SUPPLY_VOLTAGE=1.2 IR_DROP_LIMIT_PCT=2.0 CONSTRAINTS_DIR=$(CONSTRAINTS_PATH)

final-ir final-em: final-%: finish
	@test -f $(SIGNOFF_REPORT) || { echo "No sign-off report at $(SIGNOFF_REPORT): its power figure sets the load"; exit 1; }
	power=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(SIGNOFF_REPORT)) && \
	$(LATE_FLOW) run RUN_SCRIPT=$(abspath flow/report/$(if $(filter ir,$*),ir_drop,em).tcl) STAGE_NAME=6_final \
	  RUN_LOG_NAME_STEM=6_final_$*_workload $(GRID_LOAD) IR_LOAD=workload WORKLOAD_POWER_MW=$$power \
	  INSTANCE_POWER_FILE=$(SIGNOFF_DIR)/power/instances.tsv
	cat $(REPORTS)/6_final_$(if $(filter ir,$*),ir_drop,em)_workload.rpt

# Power of the test modes on the final netlist, each from the activity of its own gate-level run:
# BIST through the TAP at the core clock's period, from BIST_START to its interrupt, and scan shift
# at 25 MHz with both clocks in phase and random data on every chain. The IR drop and currents
# follow at 1.25 times each mode's power.
final-test-power: final-test-power-bist final-test-power-shift

final-test-power-bist: finish
	mkdir -p $(BUILD_DIR)/power
	$(MAKE) --no-print-directory gate-bist GATE_NETLIST=$(RESULTS)/6_final.v GATE_VCD=$(BUILD_DIR)/power/bist.vcd
	$(call test_power,bist,$(BUILD_DIR)/gate/bist/bist.log,tb_gate_bist/dut)

final-test-power-shift: finish $(SCAN_CHAINS)
	mkdir -p $(BUILD_DIR)/power
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(RESULTS)/6_final.v SCAN_VCD=$(BUILD_DIR)/power/shift.vcd
	$(call test_power,shift,$(BUILD_DIR)/scan_sim/scan_shift.log,tb_scan_shift/dut)

# The window comes from the run's POWER WINDOW line, in ns. $(1) is the mode, $(4) names the
# figures where a mode has more than one.
define test_power
	window=$$(awk '/^POWER WINDOW/ {print $$3, $$4}' $(2)) && \
	test "$$(echo $$window | wc -w)" = 2 || { echo "No POWER WINDOW line in $(2)"; exit 1; }; \
	set -- $$window; \
	activity="ACTIVITY_VCD=$(BUILD_DIR)/power/$(or $(4),$(1)).vcd ACTIVITY_SCOPE=$(3) ACTIVITY_FROM_NS=$$1 ACTIVITY_TO_NS=$$2"; \
	$(LATE_FLOW) run RUN_SCRIPT=$(abspath flow/report/mode_power.tcl) STAGE_NAME=6_final \
	  RUN_LOG_NAME_STEM=6_final_power_$(or $(4),$(1)) CONSTRAINTS_DIR=$(CONSTRAINTS_PATH) TIMING_MODE=$(1) \
	  POWER_NAME=$(or $(4),$(1)) SUPPLY_VOLTAGE=1.2 IO_SUPPLY_VOLTAGE=3.3 $$activity && \
	power=$$(cat $(REPORTS)/6_final_power_$(or $(4),$(1)).mw) && \
	$(LATE_FLOW) run RUN_SCRIPT=$(abspath flow/report/em.tcl) STAGE_NAME=6_final RUN_LOG_NAME_STEM=6_final_em_$(or $(4),$(1)) \
	  $(GRID_LOAD) IR_LOAD=$(or $(4),$(1)) TIMING_MODE=$(1) WORKLOAD_POWER_MW=$$power $$activity && \
	cat $(REPORTS)/6_final_power_$(or $(4),$(1)).rpt $(REPORTS)/6_final_ir_drop_$(or $(4),$(1)).rpt \
	  $(REPORTS)/6_final_em_$(or $(4),$(1)).rpt
endef
