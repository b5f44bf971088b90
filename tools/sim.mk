# testbench runs in the four-state simulator, side by side; a run passes only when it exits 0 and
# its last line of its own is BENCH PASS
BENCH_RUNS := normal conflict nopeak framing workload backlog spi tap powerup resets reset_sweep \
  queue_wait run_stop profile_figures drop_count drop_mark grid_drain profile_slots
BENCH_DIR = $(BUILD_DIR)/bench
KIT_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: bench stress-window

bench:
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	{ echo "+define+FUNCTIONAL"; \
	  for define in $(PART_DEFINES); do echo "+define+$$define"; done; \
	  for sram in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do \
	    echo $(KIT_VIEWS)/sg13g2_sram/verilog/$$sram.v; done; \
	  ls $(KIT_VIEWS)/sg13g2_sram/verilog/*core_behavioral*.v; \
	  echo $(KIT_VIEWS)/sg13g2_io/verilog/sg13g2_io.v; \
	  echo $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  for file in $(RTL_FILES) tests/tb_cru_chip.sv; do echo $(abspath .)/$$file; done; } > $(BENCH_DIR)/files.f
	for run in $(BENCH_RUNS); do \
	  ( $(SIMULATOR_EXE) sim -f $(BENCH_DIR)/files.f --top tb_cru_chip --timescale 1ns/1ps \
	      +test=$$run +period_ns=7.142 > $(BENCH_DIR)/$$run.log 2>&1; echo $$? > $(BENCH_DIR)/$$run.rc ) & \
	done; wait
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | grep -v '^\s*$$' | tail -1); \
	  if [ "$$(cat $(BENCH_DIR)/$$run.rc)" = 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "pass  $$run"; \
	  else \
	    echo "FAIL  $$run: $$last"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The stress window: the bench's workload run under tests/stress_window.sv, which prints the span of
# back-to-back profiles; the part's sign-off configuration must give the same window for power.
STRESS_DIR = $(BUILD_DIR)/stress_window

stress-window:
	@test -n "$(SIMULATOR_EXE)" || { echo "The simulator is not installed."; exit 1; }
	rm -rf $(STRESS_DIR)
	mkdir -p $(STRESS_DIR)
	{ echo "+define+FUNCTIONAL"; \
	  for define in $(PART_DEFINES); do echo "+define+$$define"; done; \
	  for sram in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do \
	    echo $(KIT_VIEWS)/sg13g2_sram/verilog/$$sram.v; done; \
	  ls $(KIT_VIEWS)/sg13g2_sram/verilog/*core_behavioral*.v; \
	  echo $(KIT_VIEWS)/sg13g2_io/verilog/sg13g2_io.v; \
	  echo $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  for file in $(RTL_FILES) tests/tb_cru_chip.sv tests/stress_window.sv; do echo $(abspath .)/$$file; done; } > $(STRESS_DIR)/files.f
	$(SIMULATOR_EXE) sim -f $(STRESS_DIR)/files.f --top tb_stress_window --timescale 1ns/1ps \
	  +test=workload +period_ns=7.142 > $(STRESS_DIR)/workload.log 2>&1
	grep -E '^(stress window|FIGURE stress)' $(STRESS_DIR)/workload.log
	python3 tests/stress_window.py $(STRESS_DIR)/workload.log signoff/$(PART).toml
