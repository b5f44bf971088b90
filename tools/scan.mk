# the scan shift in the four-state simulator, on the placed netlist with the kit's cell models
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_SIM_DIR = $(BUILD_DIR)/scan_sim

# SCAN_VCD names a dump of the shift's activity, for the test-mode power
SCAN_VCD ?=

.PHONY: scan-sim

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@test -n "$(SIMULATOR_EXE)" || { echo "The simulator is not installed."; exit 1; }
	rm -rf $(SCAN_SIM_DIR)
	mkdir -p $(SCAN_SIM_DIR)
	awk '$$2 ~ /^lin_data/ {print $$4}' $(SCAN_CHAINS) > $(SCAN_SIM_DIR)/lengths.txt
	test "$$(wc -l < $(SCAN_SIM_DIR)/lengths.txt)" = 16
	{ echo "+define+FUNCTIONAL"; \
	  for define in $(PART_DEFINES); do echo "+define+$$define"; done; \
	  for sram in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do \
	    echo $(KIT_VIEWS)/sg13g2_sram/verilog/$$sram.v; done; \
	  ls $(KIT_VIEWS)/sg13g2_sram/verilog/*core_behavioral*.v; \
	  echo $(KIT_VIEWS)/sg13g2_io/verilog/sg13g2_io.v; \
	  echo $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  echo $(abspath $(SCAN_NETLIST)); \
	  echo $(abspath tests/scan/tb_scan_shift.sv); } > $(SCAN_SIM_DIR)/files.f
	$(SIMULATOR_EXE) sim -f $(SCAN_SIM_DIR)/files.f --top tb_scan_shift --timescale 1ns/1ps -nospecify --seed 1 \
	  +chain_lengths=$(SCAN_SIM_DIR)/lengths.txt $(if $(SCAN_VCD),+vcd=$(abspath $(SCAN_VCD))) > $(SCAN_SIM_DIR)/scan_shift.log 2>&1; \
	status=$$?; \
	grep -v '^- ' $(SCAN_SIM_DIR)/scan_shift.log | tail -20; \
	last=$$(grep -v '^- ' $(SCAN_SIM_DIR)/scan_shift.log | grep -v '^\s*$$' | tail -1); \
	test $$status = 0 && test "$$last" = "SCAN PASS"
