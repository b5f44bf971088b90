# eqcheck refuses a path through a symbolic link and inputs in its working folder, so the job runs
# in the real path of the build folder, with its inputs one folder below
EQUIV_DIR := $(shell realpath -m $(BUILD_DIR)/equiv)
PLACED_NETLIST := $(RESULTS)/3_place.v

$(PLACED_NETLIST): $(STAMPS)/place.done flow/report/netlist.tcl
	rm -f $@
	$(FLOW) run RUN_SCRIPT=$(abspath flow/report/netlist.tcl) STAGE_NAME=3_place RUN_LOG_NAME_STEM=3_place_netlist
	test -s $@

# the RTL against the placed netlist, with the synthesis stages as hints
ci-equiv: $(STAMPS)/synth.done $(PLACED_NETLIST)
	@test -n "$(SYNTH_EXE)" || { echo "The synthesis tool is not installed."; exit 1; }
	@test -n "$(EQUIVALENCE_EXE)" || { echo "The equivalence checker is not installed."; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
# Scan is compared in functional mode: the copy holds every scan enable pin and the scan output
# buffers' inputs low, as the RTL does. Port constants cannot do it, since they stop at the pad cells.
	perl -0777 -pe 's/( sg13g2_sdfrbpq_\d+ [^;]*?\.SCE\()[^()]*\)/$${1}1\x27b0)/g; s/( sg13g2_buf_1 \\u_core\.u_scan_out_\d+ [^;]*?\.A\()[^()]*\)/$${1}1\x27b0)/g' \
	  $(PLACED_NETLIST) > $(EQUIV_DIR)/in/net.v
	test "$$(grep -c "SCE(1'b0)" $(EQUIV_DIR)/in/net.v)" = "$$(grep -c '^ *sg13g2_sdfrbpq_' $(EQUIV_DIR)/in/net.v)"
	test "$$(grep -c "u_scan_out_[0-9]* *(.A(1'b0)" $(EQUIV_DIR)/in/net.v)" = 16
	cp -r $(BUILD_DIR)/synth/stages $(EQUIV_DIR)/in/stages

# the libraries that synthesis read, in its order, the memories' too
	$(FLOW) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: *//p' > $(EQUIV_DIR)/libraries.txt
	test -s $(EQUIV_DIR)/libraries.txt

# reference
	$(SYNTH_EXE) ref --top cru_chip $$(printf -- '--lib %s ' $$(cat $(EQUIV_DIR)/libraries.txt)) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(abspath $(RTL_FILES))

# job
	libraries=$$(printf "'%s', " $$(cat $(EQUIV_DIR)/libraries.txt)); \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'cru_chip'"; \
	  echo "verilog_design2_top: 'cru_chip'"; \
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
	} > $(EQUIV_DIR)/job.yaml

	cd $(EQUIV_DIR) && $(EQUIVALENCE_EXE) --config job.yaml
