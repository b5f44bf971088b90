.PHONY: final-fill-timing final-em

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
	      CONSTRAINTS_DIR=$(abspath constraints) || status=1; \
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

# Current in every piece of the supply grid, every supply pad and its strap at 1.25 times the
# workload's power, against the technology LEF's limits. The power is sign-off's figure for the
# workload, so sign-off runs first.
final-em: finish
	@test -f $(SIGNOFF_REPORT) || { echo "No sign-off report at $(SIGNOFF_REPORT): its power figure sets the load"; exit 1; }
	power=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(SIGNOFF_REPORT)) && \
	$(LATE_FLOW) run RUN_SCRIPT=$(abspath flow/report/em.tcl) STAGE_NAME=6_final RUN_LOG_NAME_STEM=6_final_em \
	  CONSTRAINTS_DIR=$(abspath constraints) WORKLOAD_POWER_MW=$$power POWER_SCALE=1.25 SUPPLY_VOLTAGE=1.2 \
	  IR_DROP_LIMIT_PCT=2.0
	cat $(REPORTS)/6_final_em.rpt
