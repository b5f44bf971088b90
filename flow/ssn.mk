# Transistor-level simulation of simultaneous switching on the output link (Integration Notes),
# from the kit's I/O netlist and models and the committed pinout. The verdict is for the link's
# output cell at the inductance per I/O supply pad that the package hand-off asks for; a failed
# verdict still writes the report and then fails the target.
# The link's cell is the ECO's (flow/eco.mk). It misses 0.4 V at 3 nH by 11 mV at the fast corner
# and meets it at 2.5 nH, which the package hand-off asks for (Integration Notes).
SSN_CHOSEN_CELL ?= $(ECO_TO_CELL)
SSN_PACKAGE_NH ?= 2.5
SSN_JOBS ?= $(THREADS)
SSN_WORK = $(BUILD_DIR)/ssn
SSN_SIM = python3 flow/report/ssn_sim.py --pdk-root $(PDK_ROOT) \
  --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  --chosen $(SSN_CHOSEN_CELL) --package-nh $(SSN_PACKAGE_NH) --jobs $(SSN_JOBS)
PART_SSN_DOC = $(patsubst doc/pinout%.txt,doc/ssn_sim%.txt,$(PART_BASE_PINOUT_DOC))

.PHONY: ssn-sim ssn-sim-check final-ssn

# both reports are written before the target fails on either verdict
ssn-sim:
	status=0; \
	$(SSN_SIM) --pinout doc/pinout.txt --out doc/ssn_sim.txt --work $(SSN_WORK)/pinout || status=1; \
	$(SSN_SIM) --pinout doc/pinout_dual.txt --out doc/ssn_sim_dual.txt --work $(SSN_WORK)/pinout_dual || status=1; \
	exit $$status

# The bad input raises the inductance of the east IOVDD and IOVSS pads tenfold. Its report must
# exist and give the failed verdict, so that an error of the run does not pass for the failure.
ssn-sim-check:
	mkdir -p $(BUILD_DIR)
	rm -f $(BUILD_DIR)/ssn_sim.txt $(BUILD_DIR)/ssn_sim_dual.txt $(BUILD_DIR)/ssn_sim_bad.txt
	status=0; \
	$(SSN_SIM) --pinout doc/pinout.txt --out $(BUILD_DIR)/ssn_sim.txt --work $(SSN_WORK)/pinout || status=1; \
	$(SSN_SIM) --pinout doc/pinout_dual.txt --out $(BUILD_DIR)/ssn_sim_dual.txt --work $(SSN_WORK)/pinout_dual || status=1; \
	diff doc/ssn_sim.txt $(BUILD_DIR)/ssn_sim.txt && diff doc/ssn_sim_dual.txt $(BUILD_DIR)/ssn_sim_dual.txt && exit $$status
	! $(SSN_SIM) --verdict-only --scale-pair east:10 --pinout doc/pinout.txt \
	  --out $(BUILD_DIR)/ssn_sim_bad.txt --work $(SSN_WORK)/bad
	grep -q '^# verdict: FAIL' $(BUILD_DIR)/ssn_sim_bad.txt

# The part's pads against its committed report. The ECO keeps every pad in place, so the release's
# pinout gives the positions, and the built layout's pinout must name the simulated cell on the link.
final-ssn:
	mkdir -p $(BUILD_DIR)
	rm -f $(BUILD_DIR)/ssn_sim_final.txt
	test "$$(awk '/^[0-9]/ && $$2 == "east" && $$4 == "out" && $$8 != "$(SSN_CHOSEN_CELL)"' $(PART_PINOUT_DOC) | wc -l)" = 0
	test "$$(awk '/^[0-9]/ && $$2 == "east" && $$4 == "out"' $(PART_PINOUT_DOC) | wc -l)" = 19
	status=0; \
	$(SSN_SIM) --pinout $(PART_BASE_PINOUT_DOC) --out $(BUILD_DIR)/ssn_sim_final.txt --work $(SSN_WORK)/final || status=1; \
	diff $(PART_SSN_DOC) $(BUILD_DIR)/ssn_sim_final.txt && exit $$status
	$(final_ssn_inputs)

# On the ECO's layout, the input pads as well: the built layout's pinout must be the committed one,
# and the whole set of decks must give the committed report.
ifeq ($(FLOW_VARIANT),eco)
define final_ssn_inputs
rm -f $(BUILD_DIR)/ssn_pinout.txt $(BUILD_DIR)/ssn_inputs_final.txt
	$(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) RUN_SCRIPT=$(abspath flow/report/pinout.py) \
	  RUN_LOG_NAME_STEM=6_final_ssn_pinout CHECK_DEF=$(RESULTS)/6_final.def \
	  PINOUT=$(BUILD_DIR)/ssn_pinout.txt PINOUT_ORIGIN="$(ECO_PINOUT_ORIGIN)"
	diff $(PART_PINOUT_DOC) $(BUILD_DIR)/ssn_pinout.txt
	status=0; \
	$(SSN_INPUTS) --pinout $(PART_PINOUT_DOC) --out $(BUILD_DIR)/ssn_inputs_final.txt \
	  --work $(SSN_WORK)/inputs_final || status=1; \
	diff $(PART_SSN_INPUTS_DOC) $(BUILD_DIR)/ssn_inputs_final.txt && exit $$status
endef
else
final_ssn_inputs = @echo "final-ssn: the input pads are simulated on the ECO's layout (FLOW_VARIANT=eco)"
endif

# Input pads under the link's bounce (flow/report/ssn_inputs.py), on the released layouts' pinouts:
# the quiet inputs' excursion at p2c and the clock edges' delay change, at 3 nH and at the
# hand-off's inductance per I/O supply pad. The decks are independent single-threaded runs, so
# their results do not depend on how many run at once.
SSN_INPUT_JOBS ?= $(shell nproc)
# lin_clk's pin to the link outputs' c2p in release 1.6's static timing: earliest at the fast
# corner (two lanes), latest at the slow corner (one lane)
SSN_LIN_TO_C2P_NS := 0.86,2.79
SSN_INPUTS = python3 flow/report/ssn_inputs.py --pdk-root $(PDK_ROOT) \
  --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  --chosen $(SSN_CHOSEN_CELL) --nh 3.0 --nh $(SSN_PACKAGE_NH) \
  --lin-to-c2p-ns $(SSN_LIN_TO_C2P_NS) --jobs $(SSN_INPUT_JOBS)
PART_SSN_INPUTS_DOC = $(patsubst doc/pinout%_eco.txt,doc/ssn_inputs%.txt,$(PART_ECO_PINOUT_DOC))
# rows of the fast corner, which CI compares
fast_rows = awk '$$1 == "fast"' $(1)

.PHONY: ssn-inputs ssn-inputs-check

ssn-inputs:
	status=0; \
	$(SSN_INPUTS) --pinout doc/pinout_eco.txt --out doc/ssn_inputs.txt --work $(SSN_WORK)/inputs || status=1; \
	$(SSN_INPUTS) --pinout doc/pinout_dual_eco.txt --out doc/ssn_inputs_dual.txt --work $(SSN_WORK)/inputs_dual || status=1; \
	exit $$status

# The fast corner of both parts against the committed reports (the whole set runs in make
# signoff). The bad input ties the quiet inputs through 100 kohm instead of 10 kohm, with the
# data and the south outputs falling, and must give the failed verdict: the tied-low inputs come
# nearer their threshold than the specification's margin.
ssn-inputs-check:
	mkdir -p $(BUILD_DIR)
	rm -f $(BUILD_DIR)/ssn_inputs_fast.txt $(BUILD_DIR)/ssn_inputs_dual_fast.txt $(BUILD_DIR)/ssn_inputs_bad.txt
	for doc in doc/ssn_inputs.txt doc/ssn_inputs_dual.txt; do \
	  for corner in slow typ fast; do \
	    test "$$(awk -v c=$$corner '$$1 == c' $$doc | wc -l)" -gt 0 || exit 1; \
	  done; \
	done
	status=0; \
	$(SSN_INPUTS) --corners fast --pinout doc/pinout_eco.txt --out $(BUILD_DIR)/ssn_inputs_fast.txt \
	  --work $(SSN_WORK)/inputs_fast || status=1; \
	$(SSN_INPUTS) --corners fast --pinout doc/pinout_dual_eco.txt --out $(BUILD_DIR)/ssn_inputs_dual_fast.txt \
	  --work $(SSN_WORK)/inputs_dual_fast || status=1; \
	diff <($(call fast_rows,doc/ssn_inputs.txt)) <($(call fast_rows,$(BUILD_DIR)/ssn_inputs_fast.txt)) && \
	diff <($(call fast_rows,doc/ssn_inputs_dual.txt)) <($(call fast_rows,$(BUILD_DIR)/ssn_inputs_dual_fast.txt)) && \
	test "$$($(call fast_rows,$(BUILD_DIR)/ssn_inputs_fast.txt) | wc -l)" -gt 100 && exit $$status
	! $(SSN_INPUTS) --corners fast --aggressors link_south_fall --tie-kohm 100 --tie-sweep '' \
	  --pinout doc/pinout_eco.txt --out $(BUILD_DIR)/ssn_inputs_bad.txt --work $(SSN_WORK)/inputs_bad
	grep -q '^# verdict: FAIL' $(BUILD_DIR)/ssn_inputs_bad.txt
