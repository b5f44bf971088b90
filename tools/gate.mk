# gate-level runs of the final netlist in the four-state simulator, from X and without timing; a run
# passes only when it exits 0 and its last line of its own is GATE <RUN> PASS
GATE_NETLIST ?= $(RESULTS)/6_final.v
GATE_DIR = $(BUILD_DIR)/gate
GATE_TIMEOUT ?= 300

# the BIST run replays the tester's SVF file as one vector per TCK cycle, and the converter holds
# the file's FREQUENCY to the bench's TCK
GATE_SVF ?= tests/gate/$(PART)_bist.svf
GATE_TCK_PERIOD_NS = 100
gate-bist: GATE_ARGUMENTS = +svf_vectors=svf_vectors.hex +tck_period_ns=$(GATE_TCK_PERIOD_NS)

# GATE_VCD names a dump of the run's activity, for the test-mode power
GATE_VCD ?=

.PHONY: gate gate-bist gate-powerup

gate: gate-bist gate-powerup

gate-bist gate-powerup: gate-%:
	@test -n "$(SIMULATOR_EXE)" || { echo "The simulator is not installed."; exit 1; }
	@test -f "$(GATE_NETLIST)" || { echo "No netlist at $(GATE_NETLIST): give GATE_NETLIST=file"; exit 1; }
	rm -rf $(GATE_DIR)/$*
	mkdir -p $(GATE_DIR)/$*
	$(if $(filter bist,$*),python3 tests/gate/svf_vectors.py --tck-period-ns $(GATE_TCK_PERIOD_NS) \
	  $(GATE_SVF) $(GATE_DIR)/$*/svf_vectors.hex)
	{ echo "+define+FUNCTIONAL"; \
	  for define in $(PART_DEFINES); do echo "+define+$$define"; done; \
	  for sram in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do \
	    echo $(KIT_VIEWS)/sg13g2_sram/verilog/$$sram.v; done; \
	  ls $(KIT_VIEWS)/sg13g2_sram/verilog/*core_behavioral*.v; \
	  echo $(KIT_VIEWS)/sg13g2_io/verilog/sg13g2_io.v; \
	  echo $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  echo $(abspath $(GATE_NETLIST)); \
	  echo $(abspath tests/gate/tb_gate_$*.sv); } > $(GATE_DIR)/$*/files.f
	cd $(GATE_DIR)/$* && timeout $(GATE_TIMEOUT) $(SIMULATOR_EXE) sim -f files.f --top tb_gate_$* \
	  --timescale 1ns/1ps -nospecify --seed 1 --threads 1 --build-threads 1 $(GATE_ARGUMENTS) \
	  $(if $(GATE_VCD),+vcd=$(abspath $(GATE_VCD))) > $*.log 2>&1; \
	status=$$?; \
	test $$status != 124 || echo "The $* run was stopped after $(GATE_TIMEOUT) s."; \
	grep -v '^- ' $*.log | tail -40; \
	last=$$(grep -v '^- ' $*.log | grep -v '^\s*$$' | tail -1); \
	test $$status = 0 && test "$$last" = "GATE $$(echo $* | tr a-z A-Z) PASS"
