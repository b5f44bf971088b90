# eqcheck refuses a path through a symbolic link and inputs in its working folder, so the job runs
# in the real path of the build folder, with its inputs one folder below
EQUIV_DIR := $(shell realpath -m $(BUILD_DIR)/equiv)
PLACED_NETLIST := $(RESULTS)/3_place.v

# the variant eco writes its own placed netlist and synthesis (flow/eco.mk)
ifeq ($(FLOW_VARIANT),base)
EQUIV_SYNTH := $(STAMPS)/synth.done

$(PLACED_NETLIST): $(STAMPS)/place.done flow/report/netlist.tcl
	rm -f $@
	$(FLOW) run RUN_SCRIPT=$(abspath flow/report/netlist.tcl) STAGE_NAME=3_place RUN_LOG_NAME_STEM=3_place_netlist
	test -s $@
else
EQUIV_SYNTH := $(STAMPS)/eco_synth.done
endif

# The RTL against the placed netlist, with the synthesis stages as hints. The canned recipe takes
# the job's folder, the reference RTL and its defines.
define equivalence
	@test -n "$(SYNTH_EXE)" || { echo "The synthesis tool is not installed."; exit 1; }
	@test -n "$(EQUIVALENCE_EXE)" || { echo "The equivalence checker is not installed."; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in
# Scan is compared in functional mode: the copy holds every scan enable pin and the scan output
# buffers' inputs low, as the RTL does. Port constants cannot do it, since they stop at the pad cells.
	perl -0777 -pe 's/( sg13g2_sdfrbpq_\d+ [^;]*?\.SCE\()[^()]*\)/$${1}1\x27b0)/g; s/( sg13g2_buf_1 \\u_core\.u_scan_out_\d+ [^;]*?\.A\()[^()]*\)/$${1}1\x27b0)/g' \
	  $(PLACED_NETLIST) > $(1)/in/net.v
	test "$$(grep -c "SCE(1'b0)" $(1)/in/net.v)" = "$$(grep -c '^ *sg13g2_sdfrbpq_' $(1)/in/net.v)"
	test "$$(grep -c "u_scan_out_[0-9]* *(.A(1'b0)" $(1)/in/net.v)" = 16
	cp -r $(BUILD_DIR)/synth/stages $(1)/in/stages

# the libraries that synthesis read, in its order, the memories' too
	$(FLOW) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: *//p' > $(1)/libraries.txt
	test -s $(1)/libraries.txt

# reference
	$(SYNTH_EXE) ref --top $(PART) $(foreach define,$(3),-D $(define)) $$(printf -- '--lib %s ' $$(cat $(1)/libraries.txt)) \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(2)

# job
	libraries=$$(printf "'%s', " $$(cat $(1)/libraries.txt)); \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(PART)'"; \
	  echo "verilog_design2_top: '$(PART)'"; \
	  echo "liberty_files: [$${libraries%, }]"; \
	  echo "coarse_cells: true"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "clock: ['clk', 'lin_clk', 'jtag_tck']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(1)/job.yaml

	cd $(1) && $(EQUIVALENCE_EXE) --config job.yaml
endef

ci-equiv: $(EQUIV_SYNTH) $(PLACED_NETLIST)
	$(call equivalence,$(EQUIV_DIR),$(abspath $(RTL_FILES)),$(PART_DEFINES))

# The one-lane part's placed netlist against release 1.0's RTL, read from that commit, to show that
# the part selection and the two-lane changes leave release 1.0 as it was.
RELEASE_1_0 := 2cd8722
RELEASE_RTL_DIR := $(BUILD_DIR)/release_1_0
EQUIV_RELEASE_DIR := $(shell realpath -m $(BUILD_DIR)/equiv_release)

.PHONY: equiv-release

equiv-release: $(EQUIV_SYNTH) $(PLACED_NETLIST)
	@test "$(PART)" = cru_chip || { echo "Release 1.0 is the one-lane part: give PART=cru_chip"; exit 1; }
	rm -rf $(RELEASE_RTL_DIR)
	mkdir -p $(RELEASE_RTL_DIR)
	git archive $(RELEASE_1_0) rtl | tar -x -C $(RELEASE_RTL_DIR)
	$(if $(filter eco,$(FLOW_VARIANT)),cd $(RELEASE_RTL_DIR) && patch -p1 --no-backup-if-mismatch < $(abspath $(ECO_RTL_PATCH)))
	$(call equivalence,$(EQUIV_RELEASE_DIR),$(RELEASE_RTL_DIR)/rtl/*.sv,)
