# Replay of the pattern generator's scan patterns on the final netlist in the four-state simulator,
# and its fault claims checked by single stuck-at faults in an instrumented copy. No target here
# depends on a stage of the flow: the netlist and the chain definition must already exist.
ATPG_DIR ?= $(BUILD_DIR)/atpg
ATPG_PATTERNS ?= $(ATPG_DIR)/stil_patterns.txt
ATPG_FAULT_SAMPLE ?= $(ATPG_DIR)/fault_sample.txt
ATPG_NETLIST ?= $(RESULTS)/6_final.v
ATPG_BENCH := tests/atpg/tb_scan_patterns.sv
ATPG_TIMEOUT ?= 3600
ATPG_OPTIONS = --timescale 1ns/1ps -nospecify --seed 1 --threads 1 --build-threads 1

# ATPG_VCD names a dump of the replay, ATPG_POWER_PATTERN the capture whose window is printed, and
# ATPG_ARGS takes more bench arguments (+first=N +count=M, +record=FILE). A dump of one pattern of
# cru_chip takes about 77 MB, so a dump is best limited with +first and +count.
ATPG_VCD ?=
ATPG_POWER_PATTERN ?=
ATPG_ARGS ?=

# Faults are dealt out to ATPG_FAULT_JOBS runs side by side. A fault whose claim holds under every
# pattern costs a whole replay, about 22 s for 412 patterns of cru_chip.
ATPG_FAULT_JOBS ?= 1

ATPG_TIMED_FIRST ?= 0
ATPG_TIMED_COUNT ?= 4

.PHONY: atpg-replay atpg-faults atpg-bad atpg-bad-replay atpg-bad-format atpg-bad-faults atpg-bad-sample \
  timed-atpg-slow timed-atpg-fast timed-atpg-bad

# chain lengths as the scan shift reads them; the chain definition is not remade here
define atpg_lengths
	@test -f $(SCAN_CHAINS) || { echo "No scan chain definition at $(SCAN_CHAINS): run make scan-chains"; exit 1; }
	awk '$$2 ~ /^lin_data/ {print $$4}' $(SCAN_CHAINS) > $(1)/lengths.txt
	test "$$(wc -l < $(1)/lengths.txt)" = 16
endef

define atpg_inputs
	@test -n "$(SIMULATOR_EXE)" || { echo "The simulator is not installed."; exit 1; }
	@test -f $(ATPG_NETLIST) || { echo "No netlist at $(ATPG_NETLIST)"; exit 1; }
	@test -f $(ATPG_PATTERNS) || { echo "No patterns at $(ATPG_PATTERNS): give ATPG_PATTERNS=file"; exit 1; }
endef

# One untimed run as a single shell command: $(1) folder, $(2) netlist, $(3) defines, $(4) bench
# arguments, $(5) name of the run. It leaves the log, the exit status and the seconds taken.
define atpg_run
{ $(call timed_files,$(ATPG_BENCH),FUNCTIONAL) | sed 's#^$(abspath $(TIMED_NETLIST))$$#$(abspath $(2))#'; \
	  for define in $(3); do echo "+define+$$define"; done; } > $(1)/$(5).f && \
	cd $(1) && start=$$(date +%s.%N) && \
	{ timeout $(ATPG_TIMEOUT) $(SIMULATOR_EXE) sim -f $(5).f --top tb_scan_patterns $(ATPG_OPTIONS) \
	  +chain_lengths=lengths.txt $(4) > $(5).log 2>&1; echo $$? > $(5).status; } && \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {printf "%.1f\n", end - start}' > $(5).seconds
endef

# the verdict of a run, true where it exited 0 with the bench's pass line last: $(1) folder, $(2) name,
# $(3) pass line
define atpg_passed
grep -v '^- ' $(1)/$(2).log | grep -v '^\s*$$' | tail -24; \
	  echo "$(2): $$(cat $(1)/$(2).seconds) s"; \
	  status=$$(cat $(1)/$(2).status); \
	  test $$status != 124 || echo "$(2): stopped after $(ATPG_TIMEOUT) s"; \
	  last=$$(grep -v '^- ' $(1)/$(2).log | grep -v '^\s*$$' | tail -1); \
	  test $$status = 0 && test "$$last" = "$(3)"
endef

atpg-replay:
	$(atpg_inputs)
	rm -rf $(ATPG_DIR)/replay
	mkdir -p $(ATPG_DIR)/replay
	$(call atpg_lengths,$(ATPG_DIR)/replay)
	$(call atpg_run,$(ATPG_DIR)/replay,$(ATPG_NETLIST),,+patterns=$(abspath $(ATPG_PATTERNS)) \
	  $(if $(ATPG_VCD),+vcd=$(abspath $(ATPG_VCD))) $(if $(ATPG_POWER_PATTERN),+power_pattern=$(ATPG_POWER_PATTERN)) \
	  $(ATPG_ARGS),replay)
	$(call atpg_passed,$(ATPG_DIR)/replay,replay,PATTERNS PASS)

# The instrumented copy, with the memories' read data unknown as the generator takes it, must replay
# every pattern before its faults are run.
ATPG_CELLS = $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
ATPG_FAULT_LISTS = $(if $(filter 1,$(ATPG_FAULT_JOBS)),faults,$(addprefix faults_,$(shell seq 0 $$(($(ATPG_FAULT_JOBS) - 1)))))

atpg-faults:
	$(atpg_inputs)
	@test -f $(ATPG_FAULT_SAMPLE) || { echo "No fault sample at $(ATPG_FAULT_SAMPLE): give ATPG_FAULT_SAMPLE=file"; exit 1; }
	@test "$(ATPG_FAULT_JOBS)" -ge 1 -a "$(ATPG_FAULT_JOBS)" -le 16 || { echo "ATPG_FAULT_JOBS is 1 to 16"; exit 1; }
	rm -rf $(ATPG_DIR)/faults
	mkdir -p $(ATPG_DIR)/faults
	$(call atpg_lengths,$(ATPG_DIR)/faults)
	python3 flow/atpg/fault_inject.py --netlist $(ATPG_NETLIST) --top $(PART) --cells $(ATPG_CELLS) \
	  --sample $(ATPG_FAULT_SAMPLE) --jobs $(ATPG_FAULT_JOBS) --unknown-memories --out-netlist $(ATPG_DIR)/faults/6_final_faults.v \
	  --out-faults $(ATPG_DIR)/faults/faults.txt
	$(call atpg_run,$(ATPG_DIR)/faults,$(ATPG_DIR)/faults/6_final_faults.v,,+patterns=$(abspath $(ATPG_PATTERNS)),good)
	$(call atpg_passed,$(ATPG_DIR)/faults,good,PATTERNS PASS)
	for list in $(ATPG_FAULT_LISTS); do \
	  ( $(call atpg_run,$(ATPG_DIR)/faults,$(ATPG_DIR)/faults/6_final_faults.v,ATPG_FAULTS,\
	    +patterns=$(abspath $(ATPG_PATTERNS)) +faults=$$list.txt,run_$$list) ) & \
	done; wait
	status=0; \
	for list in $(ATPG_FAULT_LISTS); do \
	  ( $(call atpg_passed,$(ATPG_DIR)/faults,run_$$list,FAULTS PASS) ) || status=1; \
	done; \
	grep -h '^fault ' $(ATPG_DIR)/faults/run_*.log | sort -k2,2n > $(ATPG_DIR)/faults/verdicts.txt; \
	echo "$$(grep -c ', ok$$' $(ATPG_DIR)/faults/verdicts.txt) ok, $$(grep -c ', low$$' $(ATPG_DIR)/faults/verdicts.txt) low, $$(grep -c ', WRONG$$' $(ATPG_DIR)/faults/verdicts.txt) wrong"; \
	exit $$status

# Bad inputs, each of which must be refused: an expected bit flipped in a copy of the patterns, a
# malformed copy, a fault sample that claims a detected fault undetected and an undetected fault
# detected, and samples that name a missing instance or pin.
ATPG_BAD_DIR = $(ATPG_DIR)/bad

atpg-bad: atpg-bad-replay atpg-bad-format atpg-bad-faults atpg-bad-sample

# the first 0 or 1 of the first unload that holds one, replayed alone
atpg-bad-replay:
	$(atpg_inputs)
	rm -rf $(ATPG_BAD_DIR)/replay
	mkdir -p $(ATPG_BAD_DIR)/replay
	$(call atpg_lengths,$(ATPG_BAD_DIR)/replay)
	awk '$$1 == "pattern" {pattern = $$2} \
	  !done && $$1 == "unload" && match($$3, /[01]/) { \
	    $$3 = substr($$3, 1, RSTART - 1) (substr($$3, RSTART, 1) == "0" ? "1" : "0") substr($$3, RSTART + 1); \
	    done = 1; print pattern > "$(ATPG_BAD_DIR)/replay/flipped.txt"} {print}' \
	  $(ATPG_PATTERNS) > $(ATPG_BAD_DIR)/replay/patterns.txt
	test -s $(ATPG_BAD_DIR)/replay/flipped.txt
	$(call atpg_run,$(ATPG_BAD_DIR)/replay,$(ATPG_NETLIST),,+patterns=patterns.txt \
	  +first=$$(cat flipped.txt) +count=1,replay)
	! ( $(call atpg_passed,$(ATPG_BAD_DIR)/replay,replay,PATTERNS PASS) )
	grep -q ' 1 mismatched, 0 unknown, 0 not held, 0 missed strobes$$' $(ATPG_BAD_DIR)/replay/replay.log

# a load line one bit short
atpg-bad-format:
	$(atpg_inputs)
	rm -rf $(ATPG_BAD_DIR)/format
	mkdir -p $(ATPG_BAD_DIR)/format
	$(call atpg_lengths,$(ATPG_BAD_DIR)/format)
	awk '!done && $$1 == "load" {sub(/.$$/, ""); done = NR; print done > "$(ATPG_BAD_DIR)/format/line.txt"} {print}' \
	  $(ATPG_PATTERNS) > $(ATPG_BAD_DIR)/format/patterns.txt
	$(call atpg_run,$(ATPG_BAD_DIR)/format,$(ATPG_NETLIST),,+patterns=patterns.txt,replay)
	! ( $(call atpg_passed,$(ATPG_BAD_DIR)/format,replay,PATTERNS PASS) )
	grep -q "patterns.txt line $$(cat $(ATPG_BAD_DIR)/format/line.txt): .* characters where" $(ATPG_BAD_DIR)/format/replay.log

# The first fault claimed detected is claimed undetected, and the first fault proved untestable is
# claimed detected by pattern 0. Both verdicts must be wrong.
atpg-bad-faults:
	$(atpg_inputs)
	@test -f $(ATPG_FAULT_SAMPLE) || { echo "No fault sample at $(ATPG_FAULT_SAMPLE): give ATPG_FAULT_SAMPLE=file"; exit 1; }
	rm -rf $(ATPG_BAD_DIR)/faults
	mkdir -p $(ATPG_BAD_DIR)/faults
	$(call atpg_lengths,$(ATPG_BAD_DIR)/faults)
	awk '$$1 == "part" {print} \
	  $$1 == "fault" && $$6 ~ /^detected/ && !missed {$$6 = "undetected"; $$7 = "all"; missed = 1; print} \
	  $$1 == "fault" && $$6 ~ /^(untestable|redundant)/ && !claimed {$$6 = "detected"; $$7 = "0"; claimed = 1; print}' \
	  $(ATPG_FAULT_SAMPLE) > $(ATPG_BAD_DIR)/faults/sample.txt
	test "$$(grep -c '^fault ' $(ATPG_BAD_DIR)/faults/sample.txt)" = 2
	python3 flow/atpg/fault_inject.py --netlist $(ATPG_NETLIST) --top $(PART) --cells $(ATPG_CELLS) \
	  --sample $(ATPG_BAD_DIR)/faults/sample.txt --unknown-memories --out-netlist $(ATPG_BAD_DIR)/faults/6_final_faults.v \
	  --out-faults $(ATPG_BAD_DIR)/faults/faults.txt
	$(call atpg_run,$(ATPG_BAD_DIR)/faults,$(ATPG_BAD_DIR)/faults/6_final_faults.v,ATPG_FAULTS,\
	  +patterns=$(abspath $(ATPG_PATTERNS)) +faults=faults.txt,faults)
	! ( $(call atpg_passed,$(ATPG_BAD_DIR)/faults,faults,FAULTS PASS) )
	test "$$(grep -c '^fault .*, WRONG$$' $(ATPG_BAD_DIR)/faults/faults.log)" = 2

# the first fault of the sample on an instance, then on a pin, that the netlist does not have
atpg-bad-sample:
	@test -f $(ATPG_FAULT_SAMPLE) || { echo "No fault sample at $(ATPG_FAULT_SAMPLE): give ATPG_FAULT_SAMPLE=file"; exit 1; }
	rm -rf $(ATPG_BAD_DIR)/sample
	mkdir -p $(ATPG_BAD_DIR)/sample
	for field in 3 4; do \
	  awk -v field=$$field '$$1 == "part" {print} $$1 == "fault" && !done {$$field = $$field "_missing"; done = 1; print}' \
	    $(ATPG_FAULT_SAMPLE) > $(ATPG_BAD_DIR)/sample/sample_$$field.txt; \
	  ! python3 flow/atpg/fault_inject.py --netlist $(ATPG_NETLIST) --top $(PART) --cells $(ATPG_CELLS) \
	    --sample $(ATPG_BAD_DIR)/sample/sample_$$field.txt --out-netlist $(ATPG_BAD_DIR)/sample/6_final_faults.v \
	    --out-faults $(ATPG_BAD_DIR)/sample/faults.txt 2> $(ATPG_BAD_DIR)/sample/refused_$$field.txt || exit 1; \
	  cat $(ATPG_BAD_DIR)/sample/refused_$$field.txt; \
	  grep -q 'no instance \|has no pin ' $(ATPG_BAD_DIR)/sample/refused_$$field.txt || exit 1; \
	done

# Timed replay of ATPG_TIMED_COUNT patterns from ATPG_TIMED_FIRST with the layout's SDF, judged as
# the other timed runs are. The memories take their timed views.
TIMED_BENCH_atpg := $(ATPG_BENCH)
TIMED_ARGS_atpg = +chain_lengths=$(abspath $(ATPG_DIR))/lengths.txt +patterns=$(abspath $(ATPG_PATTERNS)) \
  +first=$(ATPG_TIMED_FIRST) +count=$(ATPG_TIMED_COUNT)
TIMED_PASS_atpg := PATTERNS PASS

timed-atpg-slow timed-atpg-fast: timed-atpg-%:
	@test -f $(TIMED_DIR)/sdf/$*.sdf || { echo "No SDF at $(TIMED_DIR)/sdf/$*.sdf: run make timed-sdf"; exit 1; }
	$(atpg_inputs)
	mkdir -p $(ATPG_DIR) $(REPORTS)
	$(call atpg_lengths,$(ATPG_DIR))
	$(call timed_run,atpg,$*,$(ATPG_DIR)/timed_$*,$(TIMED_NETLIST))
	python3 $(TOOLS_DIR)/timed_log.py --status $(ATPG_DIR)/timed_$*/status --log $(ATPG_DIR)/timed_$*/run.log \
	  --violations $(ATPG_DIR)/timed_$*/violations.txt --pass-line "$(TIMED_PASS_atpg)" --name "$(PART) atpg $*" \
	  | tee $(REPORTS)/6_final_timed_atpg_$*.txt
	printf 'run time %.1f s for %d patterns\n' $$(cat $(ATPG_DIR)/timed_$*/seconds) $(ATPG_TIMED_COUNT) \
	  | tee -a $(REPORTS)/6_final_timed_atpg_$*.txt

# the same at the slow corner with the shift clock faster than the chains' paths
timed-atpg-bad:
	@test -f $(TIMED_DIR)/sdf/slow.sdf || { echo "No SDF at $(TIMED_DIR)/sdf/slow.sdf: run make timed-sdf"; exit 1; }
	$(atpg_inputs)
	mkdir -p $(ATPG_DIR)
	$(call atpg_lengths,$(ATPG_DIR))
	$(call timed_run,atpg,slow,$(ATPG_DIR)/timed_bad,$(TIMED_NETLIST),+shift_period_ns=1.0 +input_delay_ns=0.2)
	! python3 $(TOOLS_DIR)/timed_log.py --status $(ATPG_DIR)/timed_bad/status --log $(ATPG_DIR)/timed_bad/run.log \
	  --violations $(ATPG_DIR)/timed_bad/violations.txt --pass-line "$(TIMED_PASS_atpg)" --name "$(PART) atpg bad input" \
	  > $(ATPG_DIR)/timed_bad/verdict.txt
	tail -3 $(ATPG_DIR)/timed_bad/verdict.txt
