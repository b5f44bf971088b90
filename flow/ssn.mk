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
