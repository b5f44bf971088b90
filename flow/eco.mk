# Output link drive ECO (run record Output switching noise). The release's RTL and scripts stay as
# they are, so make still rebuilds its databases. The ECO is the flow variant eco: the RTL and
# constraint changes as patches applied to copies of rtl/ and constraints/, the patched RTL
# synthesized as the equivalence reference, and a master swap of the link's output pads on the
# release's routed database, followed by extraction, the seal ring, the GDS merge and the fill.
# Sign-off judges it with signoff/$(PART)_eco.toml.
ECO_RTL_PATCH := eco/link_drive_rtl.patch
ECO_CONSTRAINTS_PATCH := eco/link_drive_constraints.patch
ECO_SCRIPT := flow/eco/link_drive.tcl
ECO_FROM_CELL := sg13g2_IOPadOut30mA
ECO_TO_CELL := sg13g2_IOPadOut16mA
ECO_PAD_COUNT := 19
ECO_RUN = $(MAKE) --no-print-directory FLOW_VARIANT=eco
ECO_PINOUT_ORIGIN := the final layout of the output link drive ECO by make eco-pinout

.PHONY: eco eco-base eco-rtl eco-synth eco-pinout eco-pinout-check

ifeq ($(FLOW_VARIANT),eco)

# the release's layout and chain definition, brought up to date in its own variant
eco-base:
	$(MAKE) --no-print-directory FLOW_VARIANT=base finish $(SCAN_CHAINS)

# patched RTL and constraints
$(STAMPS)/eco_rtl.inputs: FORCE
	$(call hash_inputs,eco_rtl,"",$(ECO_RTL_PATCH) $(ECO_CONSTRAINTS_PATCH) $(PART_DESIGN) $(sort $(wildcard rtl/*.sv constraints/*)),$(firstword $(RTL_FILES)))

$(STAMPS)/eco_rtl.done: $(STAMPS)/eco_rtl.inputs
	rm -rf $(BUILD_DIR)/rtl $(CONSTRAINTS_PATH)
	mkdir -p $(BUILD_DIR)/rtl $(CONSTRAINTS_PATH)
	cp rtl/*.sv $(BUILD_DIR)/rtl/
	cp constraints/* $(CONSTRAINTS_PATH)/
	cd $(BUILD_DIR) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(abspath $(ECO_RTL_PATCH))
	cd $(BUILD_DIR) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(abspath $(ECO_CONSTRAINTS_PATCH))
	test "$$(cat $(BUILD_DIR)/rtl/*.sv | grep -c '^ *$(ECO_TO_CELL) ')" = 1
	test "$$(grep -c '^ *cru_pad_out_link u_pad_lout_' $(BUILD_DIR)/rtl/cru_chip.sv)" = $(ECO_PAD_COUNT)
	test -f $(BUILD_DIR)/rtl/cru_pad_out_link.sv && cmp rtl/cru_pad_out.sv $(BUILD_DIR)/rtl/cru_pad_out.sv
	sed -e 's|^\( *\)"rtl/cru_pad_out.sv",|&\n\1"rtl/cru_pad_out_link.sv",|' \
	  -e 's|"rtl/|"$(patsubst $(CURDIR)/%,%,$(BUILD_DIR))/rtl/|g' $(PART_DESIGN) > $(BUILD_DIR)/design.json
	test "$$(grep -c '"$(patsubst $(CURDIR)/%,%,$(BUILD_DIR))/rtl/' $(BUILD_DIR)/design.json)" = $(words $(RTL_FILES))
	cat $(RTL_FILES) $(CONSTRAINTS_PATH)/* $(BUILD_DIR)/design.json | sha256sum > $@

eco-rtl: $(STAMPS)/eco_rtl.done

# the patched RTL's synthesis, the equivalence reference of the ECO's sign-off
$(STAMPS)/eco_synth.inputs: $(STAMPS)/eco_rtl.done FORCE
	@test -n "$(SYNTH_EXE)" || { echo "The synthesis tool is not installed."; exit 1; }
	$(call hash_inputs,eco_synth,"$$($(SYNTH_EXE) --version)" "defines $(PART_DEFINES) effort $(PART_SYNTH_EFFORT)",$(STAMPS)/eco_rtl.done $(SDC_SOURCES) $(SYNTH_SCRIPT) tools/tools.mk flow/config.mk,$(NETLIST))

$(STAMPS)/eco_synth.done: $(STAMPS)/eco_synth.inputs
	mkdir -p $(LOGS)
	$(FLOW) YOSYS_EXE=$(SYNTH_EXE) RUN_YOSYS_ARGS=$(SYNTH_SCRIPT) SYNTH_NETLIST_FILES=$(NETLIST) run-yosys \
	  2>&1 | tee $(LOGS)/1_1_synthesis.log
	test "$$(grep -c '^ *$(ECO_TO_CELL) ' $(NETLIST))" = $(ECO_PAD_COUNT)
	sha256sum < $(NETLIST) > $@

eco-synth: $(STAMPS)/eco_synth.done

# The swap, then the release's finish from its report stage on. The release's final constraints
# go with the database, since the swap changes no clock or port, and the final layout's check
# holds the macros to the release's floorplan.
$(STAMPS)/eco.inputs: eco-base $(STAMPS)/eco_synth.done FORCE
	$(call hash_inputs,eco,"$(ECO_FROM_CELL) $(ECO_TO_CELL) $(ECO_PAD_COUNT) $(PART_FILL_ARGS)",$(WORK_DIR)/stamps/finish.done $(STAMPS)/eco_rtl.done $(STAMPS)/eco_synth.done $(ECO_SCRIPT) flow/config.mk $(FINISH_SCRIPTS),$(RESULTS)/6_final.gds)

$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/6_final.sdc
	$(LATE_FLOW) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_eco_link_drive \
	  ECO_START_ODB=$(BASE_RESULTS)/6_final.odb ECO_FROM_CELL=$(ECO_FROM_CELL) ECO_TO_CELL=$(ECO_TO_CELL) \
	  ECO_PAD_COUNT=$(ECO_PAD_COUNT)
	$(LATE_FLOW) do-6_report
	ln -sfn ../base/2_floorplan.def $(RESULTS)/2_floorplan.def
	$(finish_views)
	cat $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds | sha256sum > $@

eco: $(STAMPS)/eco.done

# the ECO's netlist for the equivalence of release 1.0: the placed netlist with the same pads swapped
$(PLACED_NETLIST): $(STAMPS)/eco.done
	$(MAKE) --no-print-directory FLOW_VARIANT=base $(BASE_RESULTS)/3_place.v
	perl -pe 's/^(\s*)$(ECO_FROM_CELL)(\s+\\u_pad_lout_\S+\.u_pad\s)/$${1}$(ECO_TO_CELL)$$2/' \
	  $(BASE_RESULTS)/3_place.v > $@.new
	test "$$(grep -c '^ *$(ECO_TO_CELL) ' $@.new)" = $(ECO_PAD_COUNT)
	mv $@.new $@

# the final layout's pinout, committed as PART_PINOUT_DOC
eco-pinout: finish
	$(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) RUN_SCRIPT=$(abspath flow/report/pinout.py) \
	  RUN_LOG_NAME_STEM=6_final_pinout CHECK_DEF=$(RESULTS)/6_final.def PINOUT=$(REPORTS)/6_final_pinout.txt \
	  PINOUT_ORIGIN="$(ECO_PINOUT_ORIGIN)"
	cp $(REPORTS)/6_final_pinout.txt $(PART_PINOUT_DOC)

else

eco eco-rtl eco-synth eco-pinout:
	$(ECO_RUN) $@

endif

# The ECO's pinout differs from the release's in the cell of the link outputs alone. The check must
# refuse a copy in which one link output kept its old cell.
eco_pinout_expected = awk 'NR > 1 && /^[0-9]/ && $$3 ~ /^lout_/ {sub(/$(ECO_FROM_CELL)/, "$(ECO_TO_CELL)")} NR > 1 {print}' $(1)

eco-pinout-check:
	diff <($(call eco_pinout_expected,$(PART_BASE_PINOUT_DOC))) <(tail -n +2 $(PART_ECO_PINOUT_DOC))
	! diff -q <($(call eco_pinout_expected,$(PART_BASE_PINOUT_DOC))) \
	  <(tail -n +2 $(PART_ECO_PINOUT_DOC) | sed '0,/$(ECO_TO_CELL)/s//$(ECO_FROM_CELL)/') > /dev/null

# The clock tree check of the variant, with its own constraints. flow/clock.mk is an input of the
# clock tree stage, so the variant's definition stands here.
ifeq ($(FLOW_VARIANT),eco)
define clock_tree
	status=0; \
	for mode in $(3); do \
	  for corner in $(4); do \
	    $(LATE_FLOW) run RUN_SCRIPT=$(abspath flow/report/clock_tree.tcl) STAGE_NAME=$(1) \
	      RUN_LOG_NAME_STEM=$(1)_clock_tree_$${mode}_$${corner} TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	      PARASITICS=$(2) CONSTRAINTS_DIR=$(CONSTRAINTS_PATH) TREE_TARGETS=$(TREE_TARGETS) || status=1; \
	  done; \
	done; \
	exit $$status
endef
endif
