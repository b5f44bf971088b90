# Stuck-at patterns for the tester: the project's pattern generator on a netlist, the patterns
# written as STIL and read back, and the generator's report against its committed copy. The
# replay, fault and timed runs of the simulator are in tools/atpg.mk.
ATPG_BUILD = $(BUILD_DIR)/atpg
ATPG_BIN = $(ATPG_BUILD)/generator
ATPG_SOURCE_NETLIST ?= $(RESULTS)/6_final.v
ATPG_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_CHAINS = $(PART_SCAN_CHAINS_DOC)
ATPG_REPORT_DOC = doc/atpg_$(PART).txt

# the report names the seed and the thread count, so both are fixed
ATPG_SEED := 1
ATPG_THREADS := 8
ATPG_SAMPLE_DETECTED := 100
ATPG_SAMPLE_UNDETECTED := 5

.PHONY: atpg atpg-generator atpg-report atpg-unit atpg-coverage ci-atpg final-atpg final-atpg-power

atpg-generator: $(ATPG_BIN)

$(ATPG_BIN): flow/atpg/atpg.cpp
	mkdir -p $(ATPG_BUILD)
	g++ -O2 -std=c++17 -pthread -o $@ flow/atpg/atpg.cpp

# The patterns go through the tester file: the replay reads what stil.py reads back from it, and that
# must equal what the generator wrote.
ATPG_STIL = $(ATPG_BUILD)/$(PART).stil

atpg: $(ATPG_STIL)
	cat $(ATPG_BUILD)/report.txt

$(ATPG_STIL): $(ATPG_BIN) $(ATPG_SOURCE_NETLIST) $(wildcard flow/atpg/*.py) $(ATPG_CHAINS) $(PART_PINOUT_DOC)
	@test -f $(ATPG_SOURCE_NETLIST) || { echo "No netlist at $(ATPG_SOURCE_NETLIST)"; exit 1; }
	rm -f $@
	mkdir -p $(ATPG_BUILD)
	python3 flow/atpg/netlist_model.py --netlist $(ATPG_SOURCE_NETLIST) --liberty $(ATPG_LIBERTY) \
	  --output $(ATPG_BUILD)/model.txt
	$(ATPG_BIN) --model $(ATPG_BUILD)/model.txt --chains $(ATPG_CHAINS) --part $(PART) --seed $(ATPG_SEED) \
	  --threads $(ATPG_THREADS) --patterns $(ATPG_BUILD)/patterns.txt --report $(ATPG_BUILD)/report.txt \
	  --faults $(ATPG_BUILD)/faults.txt --sample $(ATPG_BUILD)/fault_sample.txt \
	  --sample-count $(ATPG_SAMPLE_DETECTED) --sample-undetected $(ATPG_SAMPLE_UNDETECTED) 2>&1 | tee $(ATPG_BUILD)/generator.log
	python3 flow/atpg/stil.py write --patterns $(ATPG_BUILD)/patterns.txt --chains $(ATPG_CHAINS) \
	  --pinout $(PART_PINOUT_DOC) -o $(ATPG_BUILD)/written.stil
	python3 flow/atpg/stil.py check $(ATPG_BUILD)/written.stil --chains $(ATPG_CHAINS)
	python3 flow/atpg/stil.py read $(ATPG_BUILD)/written.stil -o $(ATPG_BUILD)/stil_patterns.txt
	diff <(grep -v '^#' $(ATPG_BUILD)/patterns.txt) <(grep -v '^#' $(ATPG_BUILD)/stil_patterns.txt) > /dev/null || \
	  { echo "The patterns read back from the STIL differ from the generator's"; exit 1; }
	mv $(ATPG_BUILD)/written.stil $@

# the committed report, rewritten from a run on the final netlist
atpg-report: atpg
	cp $(ATPG_BUILD)/report.txt $(ATPG_REPORT_DOC)

# The generator's own tests on small netlists, and the tester file's round trip; each test runs its
# own bad input as well.
atpg-unit: $(ATPG_BIN)
	python3 tests/atpg/test_generator.py --atpg $(abspath $(ATPG_BIN))
	python3 tests/atpg/test_generator.py --atpg $(abspath $(ATPG_BIN)) --self-check
	python3 tests/atpg/test_stil.py

# On the final netlist: the generator and its committed report, the replay of every pattern, the
# fault sample, the bad inputs, a timed subset at both corners and the capture power. Every step
# runs when another fails, and any failure fails the target.
ATPG_FAULT_JOBS_FINAL := 12
ATPG_TIMED_PATTERNS := 8

final-atpg: finish
	status=0; \
	$(MAKE) --no-print-directory atpg || status=1; \
	$(MAKE) --no-print-directory atpg-coverage || status=1; \
	diff $(ATPG_REPORT_DOC) $(ATPG_BUILD)/report.txt || { echo "The report differs from $(ATPG_REPORT_DOC)"; status=1; }; \
	$(MAKE) --no-print-directory atpg-replay || status=1; \
	$(MAKE) --no-print-directory atpg-faults ATPG_FAULT_JOBS=$(ATPG_FAULT_JOBS_FINAL) || status=1; \
	$(MAKE) --no-print-directory atpg-bad || status=1; \
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory timed-atpg-$$corner ATPG_TIMED_FIRST=0 ATPG_TIMED_COUNT=$(ATPG_TIMED_PATTERNS) || status=1; \
	done; \
	$(MAKE) --no-print-directory timed-atpg-bad || status=1; \
	$(MAKE) --no-print-directory final-atpg-power || status=1; \
	exit $$status

# Capture power from the capture cycle (the pulse and the 20 ns after it) of the pattern whose
# capture changes the most flops, and shift power from that pattern's load and unload with the
# patterns' own fill; IR drop and current density follow at 1.25 times each.
final-atpg-power: finish
	mkdir -p $(BUILD_DIR)/power
	pattern=$$(awk '$$1 == "capture" && $$2 == "changes" {print $$5}' $(ATPG_BUILD)/report.txt); \
	test -n "$$pattern" || { echo "No busiest capture in $(ATPG_BUILD)/report.txt"; exit 1; }; \
	$(MAKE) --no-print-directory atpg-replay ATPG_VCD=$(BUILD_DIR)/power/capture.vcd ATPG_POWER_PATTERN=$$pattern \
	  ATPG_ARGS="+first=$$pattern +count=1"
	grep '^POWER WINDOW .* capture of pattern ' $(ATPG_DIR)/replay/replay.log > $(ATPG_BUILD)/capture_window.txt
	grep '^POWER WINDOW .* replay of patterns ' $(ATPG_DIR)/replay/replay.log > $(ATPG_BUILD)/shift_window.txt
	ln -sfn capture.vcd $(BUILD_DIR)/power/shift_patterns.vcd
	$(call test_power,capture,$(ATPG_BUILD)/capture_window.txt,tb_scan_patterns/dut)
	$(call test_power,shift,$(ATPG_BUILD)/shift_window.txt,tb_scan_patterns/dut,shift_patterns)

# the specification's bar for the stuck-at test coverage, from the generator's report
ATPG_COVERAGE_MIN := 95.0

atpg-coverage:
	@test -f $(ATPG_BUILD)/report.txt || { echo "No report at $(ATPG_BUILD)/report.txt: run make atpg"; exit 1; }
	awk -v bar=$(ATPG_COVERAGE_MIN) '$$1 == "test" && $$2 == "coverage" {found = 1; value = $$3 + 0; \
	  ok = (value >= bar); printf "test coverage %.2f%%, bar %.2f%%: %s\n", value, bar, (ok ? "met" : "MISSED")} \
	  END {if (!found) print "no test coverage line"; exit !(found && ok)}' $(ATPG_BUILD)/report.txt

# In CI: the generator's own tests, then the generator on the placed netlist with its coverage bar, seen
# to fail against a bar above 100%, and the first patterns replayed on that netlist.
ATPG_CI_PATTERNS := 16

ci-atpg: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory atpg-unit
	$(MAKE) --no-print-directory atpg ATPG_SOURCE_NETLIST=$(PLACED_NETLIST)
	$(MAKE) --no-print-directory atpg-coverage
	! $(MAKE) --no-print-directory atpg-coverage ATPG_COVERAGE_MIN=100.01
	$(MAKE) --no-print-directory atpg-replay ATPG_NETLIST=$(PLACED_NETLIST) ATPG_ARGS="+first=0 +count=$(ATPG_CI_PATTERNS)"
