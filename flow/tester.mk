PINOUT := $(REPORTS)/3_place_pinout.txt

# Each part has its committed pinout (PART_PINOUT_DOC in flow/parts.mk). The two-lane part has the
# same 81 pads as release 1.0, with the same signals, directions, supplies and cells on the same
# sides in the same order, on its own die: the pad rows of both files must agree in every column
# but the coordinates and the instance.
compare_pinout = diff $(PART_PINOUT_DOC) $(1)
pad_order = awk '/^[0-9]/ {print $$1, $$2, $$3, $$4, $$5, $$8, $$9}' $(1)

.PHONY: pinout final-pinout pinout-order

# the pinout, read from the placed layout; PART_PINOUT_DOC is its committed copy
$(PINOUT): $(STAMPS)/place.done flow/report/pinout.py
	$(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) RUN_SCRIPT=$(abspath flow/report/pinout.py) \
	  RUN_LOG_NAME_STEM=3_place_pinout PINOUT=$@

pinout: $(PINOUT)
	cp $(PINOUT) $(PART_PINOUT_DOC)

# the pad order of the two committed pinouts, which must agree
pinout-order:
	diff <($(call pad_order,doc/pinout.txt)) <($(call pad_order,doc/pinout_dual.txt))
	test "$$($(call pad_order,doc/pinout.txt) | wc -l)" -eq 81

# pads are fixed from the floorplan on, so the final layout must give the committed pinout
final-pinout: finish
	$(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) RUN_SCRIPT=$(abspath flow/report/pinout.py) \
	  RUN_LOG_NAME_STEM=6_final_pinout CHECK_DEF=$(RESULTS)/6_final.def PINOUT=$(REPORTS)/6_final_pinout.txt \
	  $(if $(filter eco,$(FLOW_VARIANT)),PINOUT_ORIGIN="$(ECO_PINOUT_ORIGIN)")
	$(call compare_pinout,$(REPORTS)/6_final_pinout.txt)

# ci-flow compares the committed pinout with the placed layout's
ci-flow: $(PINOUT)
