PINOUT := $(REPORTS)/3_place_pinout.txt

# both parts have the pinout of doc/pinout.txt, whose title line names the one-lane part
compare_pinout = $(if $(filter cru_chip,$(PART)),diff doc/pinout.txt $(1),diff <(tail -n +2 doc/pinout.txt) <(tail -n +2 $(1)))

.PHONY: pinout final-pinout

# the pinout, read from the placed layout; doc/pinout.txt is its committed copy
$(PINOUT): $(STAMPS)/place.done flow/report/pinout.py
	$(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) RUN_SCRIPT=$(abspath flow/report/pinout.py) \
	  RUN_LOG_NAME_STEM=3_place_pinout PINOUT=$@

pinout: $(PINOUT)
	cp $(PINOUT) doc/pinout.txt

# pads are fixed from the floorplan on, so the final layout must give the committed pinout
final-pinout: finish
	$(FLOW) run OPENROAD_EXE=$(VIEWER_EXE) RUN_SCRIPT=$(abspath flow/report/pinout.py) \
	  RUN_LOG_NAME_STEM=6_final_pinout CHECK_DEF=$(RESULTS)/6_final.def PINOUT=$(REPORTS)/6_final_pinout.txt
	$(call compare_pinout,$(REPORTS)/6_final_pinout.txt)

# ci-flow compares doc/pinout.txt with the placed layout's
ci-flow: $(PINOUT)
