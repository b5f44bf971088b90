# Production tests on the final netlist with the layout's delays, in the four-state simulator, at the
# slow and fast corners. The SDF comes from the finish stage's extraction with the capacitance
# scaled as sign-off scales it (1.12 slow, 0.88 fast), written one corner a run.
TIMED_DIR = $(BUILD_DIR)/timed
TIMED_CORNERS := slow:1.12 fast:0.88
TIMED_NETLIST = $(RESULTS)/6_final.v
TIMED_TIMEOUT ?= 900
TIMED_CLOCK_START_NS := 50

# negative limits act, every violation is written, and the clocks start once the netlist has settled
TIMED_OPTIONS = --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1 -sdf_mtm max +neg_tchk
TIMED_RUNS := shift capture bist powerup
# The functional runs read the SDF without the scan data checks of the flops that lockup latches
# feed (tests/timed/sdf_prepare.py --function), since the scan enable is low in them; shift and
# capture keep every check.
TIMED_SDF_bist := _function
TIMED_SDF_powerup := _function

.PHONY: timed-sdf final-timed final-timed-runs final-timed-bad timed-capture-reference \
  $(foreach run,$(TIMED_RUNS),$(foreach corner,slow fast,timed-$(run)-$(corner)))

timed-sdf: finish
	rm -rf $(TIMED_DIR)/sdf
	mkdir -p $(TIMED_DIR)/sdf
	head -20 $(RESULTS)/6_final.spef | grep -qx '\*C_UNIT 1 PF' || \
	  { echo "No '*C_UNIT 1 PF' in the header of $(RESULTS)/6_final.spef to scale"; exit 1; }
	for item in $(TIMED_CORNERS); do \
	  IFS=: read corner scale <<< "$$item"; \
	  sed "1,20 s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(RESULTS)/6_final.spef > $(TIMED_DIR)/sdf/$$corner.spef || exit 1; \
	  $(LATE_FLOW) run RUN_SCRIPT=$(TOOLS_DIR)/write_sdf.tcl STAGE_NAME=6_final RUN_LOG_NAME_STEM=6_final_sdf_$$corner \
	    TIMING_CORNER=$$corner SDF_SPEF=$(TIMED_DIR)/sdf/$$corner.spef SDF_FILE=$(TIMED_DIR)/sdf/$${corner}_layout.sdf \
	    || exit 1; \
	  python3 tests/timed/sdf_prepare.py --netlist $(TIMED_NETLIST) --top $(PART) \
	    --report $(REPORTS)/6_final_sdf_$$corner.txt $(TIMED_DIR)/sdf/$${corner}_layout.sdf $(TIMED_DIR)/sdf/$$corner.sdf \
	    || exit 1; \
	  python3 tests/timed/sdf_prepare.py --netlist $(TIMED_NETLIST) --top $(PART) --function \
	    --report $(REPORTS)/6_final_sdf_$${corner}_function.txt $(TIMED_DIR)/sdf/$${corner}_layout.sdf \
	    $(TIMED_DIR)/sdf/$${corner}_function.sdf || exit 1; \
	  rm $(TIMED_DIR)/sdf/$$corner.spef; \
	done

# file list of a run: $(1) the bench, $(2) FUNCTIONAL for the memories' untimed views
define timed_files
	{ $(if $(2),echo "+define+FUNCTIONAL";) \
	  for define in $(PART_DEFINES); do echo "+define+$$define"; done; \
	  for sram in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do \
	    echo $(KIT_VIEWS)/sg13g2_sram/verilog/$$sram.v; done; \
	  ls $(KIT_VIEWS)/sg13g2_sram/verilog/*core_behavioral*.v; \
	  echo $(KIT_VIEWS)/sg13g2_io/verilog/sg13g2_io.v; \
	  echo $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  echo $(abspath $(TIMED_NETLIST)); \
	  echo $(abspath $(1)); }
endef

TIMED_CHAINS = $(TIMED_DIR)/lengths.txt

$(TIMED_CHAINS): $(SCAN_CHAINS)
	mkdir -p $(TIMED_DIR)
	awk '$$2 ~ /^lin_data/ {print $$4}' $(SCAN_CHAINS) > $@
	test "$$(wc -l < $@)" = 16

# benches, tops, arguments and last lines of the runs
TIMED_BENCH_shift := tests/scan/tb_scan_shift.sv
TIMED_BENCH_capture := tests/scan/tb_scan_capture.sv
TIMED_BENCH_bist := tests/gate/tb_gate_bist.sv
TIMED_BENCH_powerup := tests/gate/tb_gate_powerup.sv
TIMED_ARGS_shift = +chain_lengths=$(TIMED_CHAINS)
TIMED_ARGS_capture = +chain_lengths=$(TIMED_CHAINS) +capture_reference_in=$(TIMED_DIR)/capture_reference.txt
TIMED_ARGS_bist = +svf_vectors=$(abspath $(TIMED_DIR)/svf_vectors.hex) +tck_period_ns=$(GATE_TCK_PERIOD_NS)
TIMED_ARGS_powerup =
TIMED_PASS_shift := SCAN PASS
TIMED_PASS_capture := CAPTURE PASS
TIMED_PASS_bist := GATE BIST PASS
TIMED_PASS_powerup := GATE POWERUP PASS

$(TIMED_DIR)/svf_vectors.hex: $(GATE_SVF) tests/gate/svf_vectors.py
	mkdir -p $(TIMED_DIR)
	python3 tests/gate/svf_vectors.py --tck-period-ns $(GATE_TCK_PERIOD_NS) $(GATE_SVF) $@

# the untimed run of the same netlist that the timed capture runs compare with
timed-capture-reference: $(TIMED_CHAINS)
	rm -rf $(TIMED_DIR)/reference
	mkdir -p $(TIMED_DIR)/reference
	$(call timed_files,$(TIMED_BENCH_capture),FUNCTIONAL) > $(TIMED_DIR)/reference/files.f
	cd $(TIMED_DIR)/reference && timeout $(TIMED_TIMEOUT) $(SIMULATOR_EXE) sim -f files.f --top tb_scan_capture \
	  --timescale 1ns/1ps -nospecify --seed 1 --threads 1 --build-threads 1 +chain_lengths=$(abspath $(TIMED_CHAINS)) \
	  +capture_reference_out=$(abspath $(TIMED_DIR))/capture_reference.txt > capture.log 2>&1; \
	status=$$?; \
	grep -v '^- ' capture.log | tail -12; \
	last=$$(grep -v '^- ' capture.log | grep -v '^\s*$$' | tail -1); \
	test $$status = 0 && test "$$last" = "CAPTURE PASS"

# one timed run: $(1) run, $(2) corner, $(3) folder, $(4) netlist, $(5) more arguments
define timed_run
	rm -rf $(3)
	mkdir -p $(3)
	$(call timed_files,$(TIMED_BENCH_$(1))) | sed 's#^$(abspath $(TIMED_NETLIST))$$#$(abspath $(4))#' > $(3)/files.f
	cd $(3) && start=$$(date +%s.%N) && timeout $(TIMED_TIMEOUT) $(SIMULATOR_EXE) sim -f files.f --top $(basename $(notdir $(TIMED_BENCH_$(1)))) \
	  $(TIMED_OPTIONS) -sdf max:$(basename $(notdir $(TIMED_BENCH_$(1)))).dut=$(abspath $(TIMED_DIR))/sdf/$(2)$(TIMED_SDF_$(1)).sdf \
	  -tchk_report violations.txt +clock_start_ns=$(TIMED_CLOCK_START_NS) $(TIMED_ARGS_$(1)) $(5) > run.log 2>&1; \
	echo $$? > status; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {print end - start}' > seconds
endef

define timed_target
timed-$(1)-$(2): $(TIMED_CHAINS) $(if $(filter bist,$(1)),$(TIMED_DIR)/svf_vectors.hex)
	@test -f $(TIMED_DIR)/sdf/$(2)$(TIMED_SDF_$(1)).sdf || \
	  { echo "No SDF at $(TIMED_DIR)/sdf/$(2)$(TIMED_SDF_$(1)).sdf: run make timed-sdf"; exit 1; }
	$(if $(filter capture,$(1)),@test -f $(TIMED_DIR)/capture_reference.txt || \
	  { echo "No capture reference: run make timed-capture-reference"; exit 1; })
	$$(call timed_run,$(1),$(2),$(TIMED_DIR)/$(1)_$(2),$(TIMED_NETLIST))
	python3 $(TOOLS_DIR)/timed_log.py --status $(TIMED_DIR)/$(1)_$(2)/status --log $(TIMED_DIR)/$(1)_$(2)/run.log \
	  --violations $(TIMED_DIR)/$(1)_$(2)/violations.txt --pass-line "$(TIMED_PASS_$(1))" --name "$(PART) $(1) $(2)" \
	  | tee $(REPORTS)/6_final_timed_$(1)_$(2).txt
	printf 'run time %.1f s\n' $$$$(cat $(TIMED_DIR)/$(1)_$(2)/seconds) | tee -a $(REPORTS)/6_final_timed_$(1)_$(2).txt
endef

$(foreach run,$(TIMED_RUNS),$(foreach corner,slow fast,$(eval $(call timed_target,$(run),$(corner)))))

# Bad inputs, each of which a run must refuse: a shift clock faster than the chains' paths, capture
# cycles faster than the paths between captures, a core clock faster than the memories' read, and
# a power-up with the core clock faster than the core's paths.
TIMED_BAD_shift := +shift_period_ns=1.0 +input_delay_ns=0.2
TIMED_BAD_capture := +capture_period_ns=1.0
TIMED_BAD_bist := +clk_period_ns=3.0
TIMED_BAD_powerup := +clk_period_ns=2.0

final-timed-bad: $(TIMED_CHAINS) $(TIMED_DIR)/svf_vectors.hex
	@test -f $(TIMED_DIR)/sdf/slow.sdf || { echo "No SDF at $(TIMED_DIR)/sdf/slow.sdf: run make timed-sdf"; exit 1; }
	for target in $(addprefix timed-bad-,$(TIMED_RUNS)) $(TIMED_BAD_HOLD); do \
	  $(MAKE) --no-print-directory $$target || exit 1; \
	done

define timed_bad_target
.PHONY: timed-bad-$(1)
timed-bad-$(1):
	$$(call timed_run,$(1),slow,$(TIMED_DIR)/bad_$(1),$(TIMED_NETLIST),$(TIMED_BAD_$(1)))
	! python3 $(TOOLS_DIR)/timed_log.py --status $(TIMED_DIR)/bad_$(1)/status --log $(TIMED_DIR)/bad_$(1)/run.log \
	  --violations $(TIMED_DIR)/bad_$(1)/violations.txt --pass-line "$(TIMED_PASS_$(1))" --name "$(PART) $(1) bad input" \
	  > $(TIMED_DIR)/bad_$(1)/verdict.txt
	tail -3 $(TIMED_DIR)/bad_$(1)/verdict.txt
endef

$(foreach run,$(TIMED_RUNS),$(eval $(call timed_bad_target,$(run))))

# Hold at the scan chains' crossings between the core and link trees, at the fast corner. Static
# timing in shift mode finds the lockup latch whose flops have the least hold slack when it is
# bypassed. The timed shift of the netlist with that latch bypassed is recorded, and it passes
# where the simulator's margin is above static timing's (uncertainty, port delays). The bad input
# is the same netlist with the capturing flop's clock later by the bypassed slack and
# TIMED_HOLD_MARGIN, so that static timing fails there by the margin.
TIMED_HOLD_DIR = $(TIMED_DIR)/hold
TIMED_HOLD_REPORT = $(REPORTS)/6_final_timing_lockup_fast.rpt
TIMED_HOLD_MARGIN := 0.2
TIMED_HOLD_SCALE = $(lastword $(subst :, ,$(filter fast:%,$(TIMED_CORNERS))))
TIMED_BAD_HOLD := timed-hold-timing timed-hold-bypass timed-bad-hold-skew

.PHONY: timed-hold-timing timed-hold-bypass timed-bad-hold-skew

# the latches are found by their cell in the netlist
timed-hold-timing:
	rm -rf $(TIMED_HOLD_DIR)
	mkdir -p $(TIMED_HOLD_DIR)
	sed "1,20 s/^\*C_UNIT 1 PF$$/*C_UNIT $(TIMED_HOLD_SCALE) PF/" $(RESULTS)/6_final.spef > $(TIMED_HOLD_DIR)/fast.spef
	grep -qx '\*C_UNIT $(TIMED_HOLD_SCALE) PF' <(head -20 $(TIMED_HOLD_DIR)/fast.spef)
	python3 tests/timed/lockup_bypass.py netlist --netlist $(TIMED_NETLIST) --top $(PART) \
	  $$(awk '$$1 == "sg13g2_dllrq_1" {print "--latch", $$2}' $(TIMED_NETLIST)) $(TIMED_HOLD_DIR)/all_bypassed.v
	for stage in latched bypassed; do \
	  $(LATE_FLOW) run RUN_SCRIPT=$(abspath flow/report/lockup_hold.tcl) STAGE_NAME=6_final \
	    RUN_LOG_NAME_STEM=6_final_lockup_hold_$$stage TIMING_CORNER=fast CONSTRAINTS_DIR=$(CONSTRAINTS_PATH) \
	    LOCKUP_SPEF=$(TIMED_HOLD_DIR)/fast.spef LOCKUP_TABLE=$(TIMED_HOLD_DIR)/latched.txt LOCKUP_REPORT=$(TIMED_HOLD_REPORT) \
	    $$(test $$stage = bypassed && echo LOCKUP_NETLIST=$(TIMED_HOLD_DIR)/all_bypassed.v) || exit 1; \
	done
	test "$$(wc -l < $(TIMED_HOLD_DIR)/latched.txt)" = "$$(grep -c '^ *sg13g2_dllrq_1 ' $(TIMED_NETLIST))"
	rm $(TIMED_HOLD_DIR)/fast.spef
	grep -A4 '^least ' $(TIMED_HOLD_REPORT)

# the netlist with the chosen latch bypassed, and the SDF fitted to it: $(1) SDF name, $(2) more arguments
define timed_hold_bypass
	@test -f $(TIMED_DIR)/sdf/fast.sdf || { echo "No SDF at $(TIMED_DIR)/sdf/fast.sdf: run make timed-sdf"; exit 1; }
	@test -f $(TIMED_HOLD_REPORT) || { echo "No report at $(TIMED_HOLD_REPORT): run make timed-hold-timing"; exit 1; }
	@test -f $(TIMED_CHAINS) || { echo "No chain lengths at $(TIMED_CHAINS): run make final-timed-bad"; exit 1; }
	latch=$$(awk '$$1 == "least" {print $$2}' $(TIMED_HOLD_REPORT)); \
	python3 tests/timed/lockup_bypass.py netlist --netlist $(TIMED_NETLIST) --top $(PART) --latch $$latch \
	  $(TIMED_HOLD_DIR)/bypassed.v && \
	python3 tests/timed/lockup_bypass.py sdf --latch $$latch $(2) $(TIMED_DIR)/sdf/fast.sdf $(TIMED_DIR)/sdf/$(1).sdf
endef

# A run of the shift and its verdict, with the evidence of a hold failure at the crossing: timing-check
# rows at the capturing flop, or wrong data on its chain alone. The scan input's hold limit is
# negative, so data that comes too early is flagged by the setup check only while it falls within
# the window before the clock edge, and earlier data is simply taken a cycle early. $(1) name,
# $(2) SDF name. A run that failed for any other reason fails the target, and so does one that
# could not run.
define timed_hold_run
	$(call timed_run,shift,$(2),$(TIMED_DIR)/$(1),$(TIMED_HOLD_DIR)/bypassed.v)
	python3 $(TOOLS_DIR)/timed_log.py --status $(TIMED_DIR)/$(1)/status --log $(TIMED_DIR)/$(1)/run.log \
	  --violations $(TIMED_DIR)/$(1)/violations.txt --pass-line "$(TIMED_PASS_shift)" --name "$(PART) shift $(1)" \
	  > $(TIMED_DIR)/$(1)/verdict.txt || true
	flop=$$(awk '$$1 == "capture" {sub("/[^/]*$$", "", $$2); print $$2}' $(TIMED_HOLD_REPORT)); \
	chain=$$(awk -v flop="$$flop" '$$1 == "chain" && NF == 2 {chain = $$2} $$4 == flop {print chain}' $(SCAN_CHAINS)); \
	test -n "$$chain" || { echo "$$flop is in no chain of $(SCAN_CHAINS)"; exit 1; }; \
	awk -F '\t' -v flop="tb_scan_shift.dut.$$flop" '$$2 == flop {count++; if (count == 1) first = $$0} \
	  END {if (count) printf "  %d timing-check rows at the capturing flop, first: %s\n", count, first}' \
	  $(TIMED_DIR)/$(1)/violations.txt >> $(TIMED_DIR)/$(1)/verdict.txt; \
	failed=$$(grep '^chain [0-9]*: length ' $(TIMED_DIR)/$(1)/run.log | grep -v ' bits checked, 0 wrong, 0 not held$$'); \
	if test "$$(echo "$$failed" | grep -c .)" = 1 && grep -q "^chain $$chain: .* [1-9][0-9]* wrong" <<< "$$failed"; then \
	  echo "  hold race on the crossing's chain: $$failed" >> $(TIMED_DIR)/$(1)/verdict.txt; \
	fi
	printf 'run time %.1f s\n' $$(cat $(TIMED_DIR)/$(1)/seconds) >> $(TIMED_DIR)/$(1)/verdict.txt
	cat $(TIMED_DIR)/$(1)/verdict.txt
	@! grep '^  problem: ' $(TIMED_DIR)/$(1)/verdict.txt | grep -Ev "^  problem: (the simulator exited 1|[0-9]+ \
	  timing-check violations on [0-9]+ instances|[0-9]+ rows in .*|last line 'SCAN FAIL', expected 'SCAN PASS')$$" || \
	  { echo "$(1): the run failed for another reason"; exit 1; }
	@! grep -q 'without a strobe\| read [xz] ' $(TIMED_DIR)/$(1)/run.log || \
	  { echo "$(1): the run failed for another reason"; exit 1; }
endef

# recorded: hold met or a violation at the capturing flop
timed-hold-bypass:
	$(call timed_hold_bypass,fast_bypassed)
	$(call timed_hold_run,hold_bypass,fast_bypassed)
	@if grep -q ' timing-check rows at the capturing flop, \|^  hold race ' $(TIMED_DIR)/hold_bypass/verdict.txt; then \
	  echo "hold_bypass: hold failed at the crossing without the latch"; \
	else \
	  echo "hold_bypass: hold met without the latch"; \
	fi

timed-bad-hold-skew:
	awk -v margin=$(TIMED_HOLD_MARGIN) '$$1 == "capture" {sub("/[^/]*$$", "", $$2); flop = $$2} $$1 == "least" {slack = $$3} \
	  END {printf "%s %.4f\n", flop, (slack + margin > 0) ? slack + margin : 0}' $(TIMED_HOLD_REPORT) > $(TIMED_HOLD_DIR)/skew.txt
	$(call timed_hold_bypass,fast_skewed,--clock-delay $$(cat $(TIMED_HOLD_DIR)/skew.txt))
	$(call timed_hold_run,bad_hold_skew,fast_skewed)
	! grep -q 'PASS$$' $(TIMED_DIR)/bad_hold_skew/verdict.txt
	@grep -q ' timing-check rows at the capturing flop, \|^  hold race ' $(TIMED_DIR)/bad_hold_skew/verdict.txt || \
	  { echo "bad_hold_skew: no hold failure at the crossing, so the run failed for another reason"; exit 1; }

# every timed run at both corners, then the bad inputs; every run goes on when one fails
final-timed: finish
	$(MAKE) --no-print-directory timed-sdf timed-capture-reference
	status=0; \
	for run in $(TIMED_RUNS); do \
	  for corner in slow fast; do \
	    $(MAKE) --no-print-directory timed-$$run-$$corner || status=1; \
	  done; \
	done; \
	$(MAKE) --no-print-directory final-timed-bad || status=1; \
	exit $$status
