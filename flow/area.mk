# Standard-cell area by class at each stage (flow/report/area_dump.tcl, flow/report/area_table.py).
# make area-table reads every stage from synthesis to the final layout; make area-table-early stops
# at placement, for the landing checks, and sees the table refuse a cut line and a missing stage.
AREA_STAGES_EARLY := 1_synth 2_1_floorplan 2_floorplan 3_3_place_gp 3_4_place_resized 3_place
AREA_STAGES := $(AREA_STAGES_EARLY) 4_1_cts 4_cts 5_1_grt 5_2_route 6_final
AREA_DIR = $(REPORTS)/area
AREA_RUN ?= commit $(shell git rev-parse --short=7 HEAD 2>/dev/null || echo unknown)$(shell git diff --quiet HEAD -- 2>/dev/null || echo ' with changes')

define area_table
	mkdir -p $(AREA_DIR)
	for stage in $(1); do \
	  $(FLOW) run RUN_SCRIPT=$(abspath flow/report/area_dump.tcl) RUN_LOG_NAME_STEM=area_dump_$$stage \
	    AREA_STAGE=$$stage AREA_DUMP=$(AREA_DIR)/$$stage.tsv > /dev/null || exit 1; \
	done
	python3 flow/report/area_table.py --part $(PART) --run "$(AREA_RUN)" \
	  $(foreach stage,$(1),$(stage)=$(AREA_DIR)/$(stage).tsv) > $(2)
endef

.PHONY: area-table area-table-early
area-table: finish
	$(call area_table,$(AREA_STAGES),$(REPORTS)/area_table.txt)
	cat $(REPORTS)/area_table.txt

area-table-early: place
	$(call area_table,$(AREA_STAGES_EARLY),$(REPORTS)/area_table_early.txt)
	head -n 4 $(AREA_DIR)/3_place.tsv > $(AREA_DIR)/bad_cut.tsv
	head -n 5 $(AREA_DIR)/3_place.tsv | tail -n 1 | cut -f 1-5 >> $(AREA_DIR)/bad_cut.tsv
	! python3 flow/report/area_table.py --part $(PART) --run check 1_synth=$(AREA_DIR)/1_synth.tsv \
	  3_place=$(AREA_DIR)/bad_cut.tsv > /dev/null
	! python3 flow/report/area_table.py --part $(PART) --run check 1_synth=$(AREA_DIR)/1_synth.tsv \
	  3_place=$(AREA_DIR)/missing.tsv > /dev/null
	@echo "area table: $(REPORTS)/area_table_early.txt; a cut line and a missing stage are refused"
