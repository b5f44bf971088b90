include flow/parts.mk

BUILD ?= build/$(PART)
THREADS ?= 8

# The release's layout is the flow variant base. The variant eco (flow/eco.mk) starts from its
# routed database, with the flow's folders beside the release's and its own build files below them.
FLOW_VARIANT ?= base
ifeq ($(filter $(FLOW_VARIANT),base eco),)
$(error FLOW_VARIANT=$(FLOW_VARIANT) is not base or eco)
endif
WORK_DIR := $(abspath $(BUILD))
ifeq ($(FLOW_VARIANT),base)
BUILD_DIR := $(WORK_DIR)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
CONSTRAINTS_PATH := $(abspath constraints)
else
BUILD_DIR := $(WORK_DIR)/$(FLOW_VARIANT)
# the ECO's RTL patch adds the link's pad module in a file of its own (flow/eco.mk)
RTL_FILES ?= $(patsubst rtl/%,$(BUILD_DIR)/rtl/%,$(sort $(wildcard rtl/*.sv) rtl/cru_pad_out_link.sv))
CONSTRAINTS_PATH := $(BUILD_DIR)/constraints
endif
SDC ?= $(patsubst $(CURDIR)/%,%,$(CONSTRAINTS_PATH))/cru_chip_func.sdc
SDC_SOURCES = $(SDC) $(wildcard $(dir $(SDC))*.tcl)

include tools/tools.mk
include tools/sim.mk

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

FLOW_CONFIG := $(abspath flow/config.mk)
LATE_CONFIG := $(abspath flow/route.mk)
RESULTS := $(WORK_DIR)/results/ihp-sg13g2/$(PART)/$(FLOW_VARIANT)
REPORTS := $(WORK_DIR)/reports/ihp-sg13g2/$(PART)/$(FLOW_VARIANT)
LOGS := $(WORK_DIR)/logs/ihp-sg13g2/$(PART)/$(FLOW_VARIANT)
BASE_RESULTS := $(WORK_DIR)/results/ihp-sg13g2/$(PART)/base
BASE_REPORTS := $(WORK_DIR)/reports/ihp-sg13g2/$(PART)/base
STAMPS := $(BUILD_DIR)/stamps
NETLIST := $(BUILD_DIR)/synth/$(PART).v
SCAN_CHAINS := $(BASE_REPORTS)/3_place_scan_chains.txt

# the flow's own synthesis is never rerun: its outputs come from ours
FLOW_ARGUMENTS = --no-print-directory -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(WORK_DIR) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(abspath $(SDC)) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
FLOW = $(MAKE) $(FLOW_ARGUMENTS) DESIGN_CONFIG=$(FLOW_CONFIG)
LATE_FLOW = $(MAKE) $(FLOW_ARGUMENTS) DESIGN_CONFIG=$(LATE_CONFIG)

FLOORPLAN_SCRIPTS := $(sort $(wildcard flow/floorplan/*.tcl)) flow/floorplan/bondpad_lef.py flow/scan/scan_swap.tcl \
  flow/report/export.tcl
PLACE_SCRIPTS := flow/scan/scan_stitch.tcl flow/report/export.tcl flow/report/timing.tcl flow/report/checks.tcl $(wildcard constraints/*)
CTS_SCRIPTS := flow/route.mk flow/layout.sdc $(wildcard flow/cts/*.tcl) flow/report/export.tcl \
  flow/report/tree_timing.tcl flow/report/clock_tree.tcl flow/clock.mk $(wildcard constraints/*)
ROUTE_SCRIPTS := flow/route.mk $(wildcard flow/route/*.tcl) tools/routed_repair.tcl flow/report/export.tcl flow/report/tree_timing.tcl
FINISH_SCRIPTS := flow/route.mk flow/report/routed_checks.tcl flow/report/tree_timing.tcl flow/finish/fill.py
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
VIEWER_EXE := $(shell command -v openroad)

.PHONY: all global-route signoff ci ci-cru_chip ci-cru_chip_dual ci-model ssn-estimate ssn-estimate-check ci-function ci-early ci-flow ci-equiv synth floorplan place check scan-chains final-check final-keepout final-scan-check final-scan-sim final-gate final-ir final-hold-area final-pad-slew images final-images cts route finish clean FORCE

all: place

# The released layout is the ECO of the release's routed database (flow/eco.mk): its sign-off, then
# the project's own checks of it. Every own check runs even when sign-off or another check fails,
# and any failure fails the target.
FINAL_CHECKS := final-check final-keepout final-pinout final-scan-check final-scan-sim final-gate final-ir final-hold-area \
  final-pad-slew final-clock-tree final-em final-test-power final-fill-timing handoff-check final-timed final-ssn final-atpg

SIGNOFF_ARGS ?=

signoff:
	$(ECO_RUN) eco
	status=0; \
	signoff run signoff/$(PART)_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(ECO_RUN) -k $(FINAL_CHECKS) || status=1; \
	exit $$status

# Landing checks, run by the README's test command: every check of the one-lane part, and the
# two-lane part's function checks and flow to placement, the two parts side by side.
ci: ci-model
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-cru_chip ci-cru_chip_dual

ci-cru_chip:
	$(MAKE) --no-print-directory PART=cru_chip bench stress-window ci-function ci-flow ci-equiv ci-early area-table-early ci-atpg

ci-cru_chip_dual:
	$(MAKE) --no-print-directory PART=cru_chip_dual bench stress-window ci-function ci-flow ci-equiv ci-early area-table-early

# the model's own checks, and the committed cases equal to what the generator writes now
ci-model:
	python3 tests/model/test_model.py
	rm -rf $(BUILD_DIR)/cases $(BUILD_DIR)/cases_dual
	mkdir -p $(BUILD_DIR)/cases $(BUILD_DIR)/cases_dual
	CASES_DIR=$(BUILD_DIR)/cases CASES_DUAL_DIR=$(BUILD_DIR)/cases_dual python3 tests/model/gen_cases.py \
	  > $(BUILD_DIR)/cases/summary.txt
	diff -r -x summary.txt tests/cases $(BUILD_DIR)/cases
	diff -r tests/cases_dual $(BUILD_DIR)/cases_dual
	$(MAKE) --no-print-directory ssn-estimate-check pinout-order ssn-sim-check ssn-inputs-check
	$(MAKE) --no-print-directory eco-pinout-check
	$(MAKE) --no-print-directory eco-pinout-check PART=cru_chip_dual

# simultaneous-switching estimate of the output link (Integration Notes), from the kit's I/O
# Liberty and the pinout; the check compares it with the committed report and sees the script
# refuse a pinout that has lost an output
SSN_ARGS := --liberty-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
# for each part, from its pinout
ssn-estimate:
	python3 flow/report/ssn_estimate.py $(SSN_ARGS) --pinout doc/pinout.txt > doc/ssn_estimate.txt
	python3 flow/report/ssn_estimate.py $(SSN_ARGS) --pinout doc/pinout_dual.txt > doc/ssn_estimate_dual.txt

ssn-estimate-check:
	mkdir -p $(BUILD_DIR)
	python3 flow/report/ssn_estimate.py $(SSN_ARGS) --pinout doc/pinout.txt > $(BUILD_DIR)/ssn_estimate.txt
	diff doc/ssn_estimate.txt $(BUILD_DIR)/ssn_estimate.txt
	python3 flow/report/ssn_estimate.py $(SSN_ARGS) --pinout doc/pinout_dual.txt > $(BUILD_DIR)/ssn_estimate_dual.txt
	diff doc/ssn_estimate_dual.txt $(BUILD_DIR)/ssn_estimate_dual.txt
	grep -v 'lout_z\[3\]' doc/pinout.txt > $(BUILD_DIR)/ssn_bad_pinout.txt
	! python3 flow/report/ssn_estimate.py $(SSN_ARGS) --pinout $(BUILD_DIR)/ssn_bad_pinout.txt > /dev/null

# function checks of the sign-off tool (PART_FUNCTION_CHECKS)
ci-function:
	signoff run signoff/$(PART).toml --only $(PART_FUNCTION_CHECKS) --out $(BUILD_DIR)/signoff/function

# constraints and placement checks of the sign-off tool on the placed layout
ci-early: place
	signoff run signoff/$(PART).toml --early $(RESULTS)/3_place.def --out $(BUILD_DIR)/signoff/early

# the flow to placement with its checks, the committed chain definition equal to the layout's,
# and a scan shift through the placed netlist
ci-flow: place check $(SCAN_CHAINS)
	$(if $(PART_SCAN_CHAINS_DOC),diff $(PART_SCAN_CHAINS_DOC) $(SCAN_CHAINS))
	$(call compare_pinout,$(PINOUT))
	$(MAKE) --no-print-directory scan-sim

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
ifeq ($(FLOW_VARIANT),base)
finish: $(STAMPS)/finish.done
else
finish: $(STAMPS)/eco.done
endif

# stages by content: an inputs stamp is rewritten only when the hash of the inputs changes, and a
# done stamp holds the hash of the stage's database, so a stage whose result is gone is redone
define hash_inputs
	@mkdir -p $(STAMPS)
	@hash=$$( { printf '%s\n' $(2); sha256sum $(3); } | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(STAMPS)/$(1).inputs 2>/dev/null)" != "$$hash" ]; then \
	  echo $$hash > $(STAMPS)/$(1).inputs; echo "$(1): inputs changed"; \
	fi; \
	test -f $(4) || touch $(STAMPS)/$(1).inputs
endef

$(STAMPS)/synth.inputs: FORCE
	@test -f "$(SDC)" || { echo "No constraints at $(SDC): give SDC=file"; exit 1; }
	@test -n "$(SYNTH_EXE)" || { echo "The synthesis tool is not installed."; exit 1; }
	$(call hash_inputs,synth,"$$($(SYNTH_EXE) --version)" "defines $(PART_DEFINES) effort $(PART_SYNTH_EFFORT) view $(PART_LAYOUT_VIEW) slew $(PART_LAYOUT_SLEW) $(PART_SLEW_MARGIN)",$(RTL_FILES) $(SDC_SOURCES) flow/layout.sdc $(SYNTH_SCRIPT) tools/tools.mk flow/config.mk,$(RESULTS)/1_synth.odb)

$(STAMPS)/floorplan.inputs: $(STAMPS)/synth.done FORCE
	@test -n "$(PLACE_ROUTE_EXE)" || { echo "The place and route tool is not installed."; exit 1; }
	$(call hash_inputs,floorplan,"$$($(PLACE_ROUTE_EXE) -version)" "die $(PART_DIE_SIDE)",$(STAMPS)/synth.done flow/config.mk $(FLOORPLAN_SCRIPTS),$(RESULTS)/2_floorplan.def)

$(STAMPS)/place.inputs: $(STAMPS)/floorplan.done FORCE
	$(call hash_inputs,place,"slew margin $(PART_SLEW_MARGIN)",$(STAMPS)/floorplan.done flow/config.mk $(PLACE_SCRIPTS),$(REPORTS)/3_place_timing_func.rpt)

# synthesis runs inside the flow's make, so that its script reads the flow's libraries and cell lists
$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	$(FLOW) YOSYS_EXE=$(SYNTH_EXE) RUN_YOSYS_ARGS=$(SYNTH_SCRIPT) run-yosys 2>&1 | tee $(LOGS)/1_1_synthesis.log
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp flow/layout.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth
	cat $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc | sha256sum > $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	$(FLOW) do-floorplan
	$(FLOW) run RUN_SCRIPT=$(abspath flow/report/export.tcl) STAGE_NAME=2_floorplan RUN_LOG_NAME_STEM=2_floorplan_export
	cat $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc | sha256sum > $@

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	$(FLOW) do-place
	$(FLOW) run RUN_SCRIPT=$(abspath flow/report/export.tcl) STAGE_NAME=3_place RUN_LOG_NAME_STEM=3_place_export
	for mode in func bist shift capture; do \
	  $(FLOW) run RUN_SCRIPT=$(abspath flow/report/timing.tcl) STAGE_NAME=3_place RUN_LOG_NAME_STEM=3_place_timing_$$mode \
	    TIMING_MODE=$$mode CONSTRAINTS_DIR=$(CONSTRAINTS_PATH) || exit 1; \
	done
	$(FLOW) run RUN_SCRIPT=$(abspath flow/report/checks.tcl) STAGE_NAME=3_place RUN_LOG_NAME_STEM=3_place_checks
	cat $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc | sha256sum > $@

# the check reads the layout as DEF in the open tool's Python, with the flow's own settings
check: place
	$(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) RUN_SCRIPT=$(abspath flow/check_placed.py) RUN_LOG_NAME_STEM=3_place_check
	$(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) RUN_SCRIPT=$(abspath flow/check_topmetal2.py) RUN_LOG_NAME_STEM=3_place_topmetal2
	$(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) RUN_SCRIPT=$(abspath flow/check_scan.py) RUN_LOG_NAME_STEM=3_place_scan_check

# the scan chain definition, traced from the placed layout; PART_SCAN_CHAINS_DOC is its committed copy
ifeq ($(FLOW_VARIANT),base)
$(SCAN_CHAINS): $(STAMPS)/place.done flow/scan/scan_chains.py
	$(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) RUN_SCRIPT=$(abspath flow/scan/scan_chains.py) \
	  RUN_LOG_NAME_STEM=3_place_scan_chains SCAN_CHAINS=$@
else
$(SCAN_CHAINS): $(STAMPS)/eco.done
endif

scan-chains: $(SCAN_CHAINS)
	cp $(SCAN_CHAINS) $(PART_SCAN_CHAINS_DOC)

# the placement, keep-out, wire-layer, pad, macro and TopMetal2 checks on the final layout
FINAL_DEF := $(RESULTS)/6_final.def

final-check: finish
	$(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) RUN_SCRIPT=$(abspath flow/check_placed.py) RUN_LOG_NAME_STEM=6_final_check \
	  CHECK_DEF=$(FINAL_DEF) CHECK_REPORT=$(REPORTS)/6_final_check.txt
	$(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) RUN_SCRIPT=$(abspath flow/check_topmetal2.py) RUN_LOG_NAME_STEM=6_final_topmetal2 \
	  CHECK_DEF=$(FINAL_DEF)

# nothing but TopMetal2 inside the keep-out of the final GDS, fill included
final-keepout: finish
	klayout -b -r $(abspath flow/check_keepout_gds.py) -rd gds_path=$(RESULTS)/6_final.gds -rd def_path=$(FINAL_DEF) \
	  | tee $(REPORTS)/6_final_keepout.txt

# the chains after the clock tree, repair and routing, and a shift through them in the final netlist
final-scan-check: finish
	$(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) RUN_SCRIPT=$(abspath flow/check_scan.py) RUN_LOG_NAME_STEM=6_final_scan_check \
	  CHECK_DEF=$(FINAL_DEF) CHECK_REPORT=$(REPORTS)/6_final_scan_check.txt

final-scan-sim: finish $(SCAN_CHAINS)
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(RESULTS)/6_final.v

# BIST through the TAP, and power-up with only rst_n, on the final netlist from X
final-gate: finish
	$(MAKE) --no-print-directory -k gate-bist gate-powerup GATE_NETLIST=$(RESULTS)/6_final.v

# hold buffers against 8% of the standard-cell area
final-hold-area: finish
	$(LATE_FLOW) run OPENROAD_EXE=$(VIEWER_EXE) RUN_SCRIPT=$(abspath flow/check_hold_area.py) STAGE_NAME=6_final \
	  RUN_LOG_NAME_STEM=6_final_hold_area HOLD_AREA_LIMIT_PCT=8.0

# the output pads' board load and slews inside their Liberty tables, at each corner
final-pad-slew: finish
	for corner in slow typ fast; do \
	  $(LATE_FLOW) run RUN_SCRIPT=$(abspath flow/check_pad_slew.tcl) STAGE_NAME=6_final \
	    RUN_LOG_NAME_STEM=6_final_pad_slew_$$corner TIMING_CORNER=$$corner CONSTRAINTS_DIR=$(CONSTRAINTS_PATH) \
	    IO_LIB_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib || exit 1; \
	done

# pictures come from the open tool, which reads the layout as DEF and draws without a window
images: place
	QT_QPA_PLATFORM=offscreen $(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) \
	  RUN_SCRIPT=$(abspath flow/report/images.tcl) STAGE_NAME=2_floorplan RUN_LOG_NAME_STEM=2_floorplan_images
	QT_QPA_PLATFORM=offscreen $(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) \
	  RUN_SCRIPT=$(abspath flow/report/images.tcl) STAGE_NAME=3_place RUN_LOG_NAME_STEM=3_place_images

# the routed layout; doc/images/cru_chip_routed.png is a copy of its small view
final-images: finish
	QT_QPA_PLATFORM=offscreen $(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) \
	  RUN_SCRIPT=$(abspath flow/report/images.tcl) STAGE_NAME=6_final RUN_LOG_NAME_STEM=6_final_images

# setup and hold in each mode, at each corner alone
define tree_timing
	for mode in func bist; do \
	  for corner in slow fast; do \
	    $(LATE_FLOW) run RUN_SCRIPT=$(abspath flow/report/tree_timing.tcl) STAGE_NAME=$(1) \
	      RUN_LOG_NAME_STEM=$(1)_timing_$${mode}_$${corner} TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	      PARASITICS=$(2) CONSTRAINTS_DIR=$(CONSTRAINTS_PATH) || exit 1; \
	  done; \
	done
endef

$(STAMPS)/cts.inputs: $(STAMPS)/place.done FORCE
	$(call hash_inputs,cts,"$(PART_CTS_SETTINGS) spend $(PART_SPEND_SLACK)",$(STAMPS)/place.done flow/config.mk $(CTS_SCRIPTS),$(REPORTS)/4_cts_timing_func_slow.rpt)

$(STAMPS)/route.inputs: $(STAMPS)/cts.done FORCE
	$(call hash_inputs,route,"metal2 $(PART_METAL2_ADJUSTMENT) metal4 $(PART_METAL4_ADJUSTMENT) spend $(PART_SPEND_SLACK)",$(STAMPS)/cts.done flow/config.mk $(ROUTE_SCRIPTS),$(RESULTS)/5_2_route.def)

# global routing alone, with its timing, to judge a layout before the detailed route
global-route: $(STAMPS)/cts.done
	rm -f $(REPORTS)/congestion*.rpt
	$(LATE_FLOW) do-5_1_grt
	@! grep -q 'violation type' $(REPORTS)/congestion_post_recover_power.rpt 2>/dev/null || \
	  { echo "Global routing ends with overflow: see $(REPORTS)/congestion_post_recover_power.rpt"; exit 1; }
	$(call tree_timing,5_1_grt,global_routing)

$(STAMPS)/finish.inputs: $(STAMPS)/route.done FORCE
	$(call hash_inputs,finish,"$(PART_FILL_ARGS)",$(STAMPS)/route.done flow/config.mk $(FINISH_SCRIPTS),$(RESULTS)/6_final.gds)

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	$(LATE_FLOW) do-cts
	$(LATE_FLOW) run RUN_SCRIPT=$(abspath flow/report/export.tcl) STAGE_NAME=4_cts RUN_LOG_NAME_STEM=4_cts_export
	$(call tree_timing,4_cts,placement)
	$(call clock_tree,4_cts,placement,func,slow fast)
	cat $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc | sha256sum > $@

# Global routing is judged before the detailed route starts. The router writes the congestion
# report of its last update only where overflow is left, so a stale one is removed first.
$(STAMPS)/route.done: $(STAMPS)/route.inputs
	rm -f $(REPORTS)/congestion*.rpt
	$(LATE_FLOW) do-5_1_grt
	@! grep -q 'violation type' $(REPORTS)/congestion_post_recover_power.rpt 2>/dev/null || \
	  { echo "Global routing ends with overflow: see $(REPORTS)/congestion_post_recover_power.rpt"; exit 1; }
	$(call tree_timing,5_1_grt,global_routing)
	$(LATE_FLOW) do-5_2_route
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_2_route.sdc
	$(LATE_FLOW) run RUN_SCRIPT=$(abspath flow/report/export.tcl) STAGE_NAME=5_2_route RUN_LOG_NAME_STEM=5_2_route_export
	cat $(RESULTS)/5_2_route.odb | sha256sum > $@

# The kit's seal ring goes into the merge. The fill of Activ, poly and Metal1 to Metal5 is the
# project's own: the kit's filler does not finish its Activ and poly step on this die, leaves the
# sparse windows under their metal density, and fills the keep-out.
define finish_views
	$(LATE_FLOW) run RUN_SCRIPT=$(abspath flow/report/routed_checks.tcl) STAGE_NAME=6_final RUN_LOG_NAME_STEM=6_final_checks
	$(call tree_timing,6_final,extracted)
	set -- $$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit}' \
	  $(RESULTS)/6_final.def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$1 -rd height=$$2 -rd output=$(RESULTS)/6_seal_ring.gds
	$(LATE_FLOW) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged SEAL_GDS=$(RESULTS)/6_seal_ring.gds
	$(KIT_KLAYOUT) -r $(abspath flow/finish/fill.py) -rd input=$(RESULTS)/6_1_merged.gds -rd def_path=$(RESULTS)/6_final.def \
	  -rd threads=$(THREADS) $(PART_FILL_ARGS) -rd output=$(RESULTS)/6_final.gds 2>&1 | tee $(LOGS)/6_2_fill.log
endef

$(STAMPS)/finish.done: $(STAMPS)/finish.inputs
	$(LATE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(finish_views)
	cat $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds | sha256sum > $@

clean:
	rm -rf $(BUILD_DIR)/results $(BUILD_DIR)/reports $(BUILD_DIR)/logs $(BUILD_DIR)/objects \
	  $(BUILD_DIR)/synth $(STAMPS)

FORCE:

include tools/equiv.mk
include tools/scan.mk
include tools/gate.mk
include flow/clock.mk
include flow/power.mk
include flow/handoff.mk
include flow/area.mk
include flow/tester.mk
include tools/timed.mk
include flow/eco.mk
include flow/ssn.mk
include flow/atpg.mk
include tools/atpg.mk
