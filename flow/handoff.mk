# views of the final layout for the hand-off, written into the build folder
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF_MODES := func bist shift capture
HANDOFF_IO_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

# The platform has one extraction rule set, so sign-off makes its rc max and min corners, paired
# with slow and fast, by scaling the capacitance of one extraction by 1.12 and 0.88 and keeping the
# resistance. The hand-off scales the finish stage's extraction alike, through the SPEF's unit.
HANDOFF_CORNERS := slow:slow_1p08V_125C:1.12 typ:typ_1p20V_25C:1 fast:fast_1p32V_m40C:0.88

.PHONY: handoff handoff-check

handoff: finish
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,netlist lef lib spef sdc constraints) $(HANDOFF_WORK)
	cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/$(PART).gds
	cp $(CONSTRAINTS_PATH)/* $(HANDOFF_DIR)/constraints/
	head -20 $(RESULTS)/6_final.spef | grep -qx '\*C_UNIT 1 PF' || \
	  { echo "No '*C_UNIT 1 PF' in the header of $(RESULTS)/6_final.spef to scale"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  IFS=: read short name scale <<< "$$corner"; \
	  sed "1,20 s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(RESULTS)/6_final.spef \
	    > $(HANDOFF_DIR)/spef/$(PART)_$$name.spef || exit 1; \
	done
	$(LATE_FLOW) run RUN_SCRIPT=$(abspath flow/handoff/write_views.tcl) STAGE_NAME=6_final \
	  RUN_LOG_NAME_STEM=6_final_handoff_views HANDOFF_DIR=$(HANDOFF_DIR)
	for mode in $(HANDOFF_MODES); do \
	  $(LATE_FLOW) run RUN_SCRIPT=$(abspath flow/handoff/write_sdc.tcl) STAGE_NAME=6_final \
	    RUN_LOG_NAME_STEM=6_final_handoff_sdc_$$mode TIMING_MODE=$$mode TIMING_CORNER=slow \
	    CONSTRAINTS_DIR=$(CONSTRAINTS_PATH) IO_LIB_DIR=$(HANDOFF_IO_LIBS) HANDOFF_DIR=$(HANDOFF_DIR) \
	    || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  IFS=: read short name scale <<< "$$corner"; \
	  $(LATE_FLOW) run RUN_SCRIPT=$(abspath flow/handoff/write_model.tcl) STAGE_NAME=6_final \
	    RUN_LOG_NAME_STEM=6_final_handoff_model_$$short TIMING_CORNER=$$short CORNER_NAME=$$name \
	    IO_LIB_DIR=$(HANDOFF_IO_LIBS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) || exit 1; \
	done
	$(MAKE) --no-print-directory atpg
	mkdir -p $(HANDOFF_DIR)/test
	cp $(ATPG_STIL) $(HANDOFF_DIR)/test/$(PART).stil

# every view read back in the open tools against the kit's own views
handoff-check: handoff
	python3 flow/handoff/check_views.py --design $(PART) --handoff $(HANDOFF_DIR) --work $(BUILD_DIR)/handoff_check \
	  --openroad $(VIEWER_EXE) --klayout $(shell command -v klayout) --kit $(PDK_ROOT)/ihp-sg13g2/libs.ref \
	  --bond-pad-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --jobs $(THREADS) \
	  | tee $(REPORTS)/6_final_handoff_check.txt
	python3 flow/atpg/stil.py check $(HANDOFF_DIR)/test/$(PART).stil --chains $(ATPG_CHAINS)
	python3 flow/atpg/stil.py read $(HANDOFF_DIR)/test/$(PART).stil -o $(BUILD_DIR)/handoff_check/stil_patterns.txt
	diff <(grep -v '^#' $(ATPG_BUILD)/patterns.txt) <(grep -v '^#' $(BUILD_DIR)/handoff_check/stil_patterns.txt) > /dev/null || \
	  { echo "The hand-off's STIL does not read back to the generator's patterns"; exit 1; }
	echo "STIL read back: $$(grep -c '^pattern ' $(BUILD_DIR)/handoff_check/stil_patterns.txt) patterns equal to the generator's"
