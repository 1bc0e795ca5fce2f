# Hold and transition ECO of udine_ulgb on the routed base: its own level, udine_ulgb_eco

ECO_DESIGN  = $(DESIGN)_eco
ECO_DIR     = build/$(ECO_DESIGN)
ECO_REPORTS = $(ECO_DIR)/reports
ECO_LOGS    = $(ECO_DIR)/logs
ECO_STAMPS  = $(ECO_DIR)/stamps

# The signed-off base database, which the [frozen] table of the ECO's sign-off also names as DEF
ECO_BASE_DB   = $(RESULTS_DIR)/6_final.odb
ECO_BASE_SPEF = $(RESULTS_DIR)/6_final.spef
ECO_FUNC_SDC  = constraints/$(ECO_DESIGN)_func.sdc
ECO_SHIFT_SDC = constraints/$(ECO_DESIGN)_shift.sdc
ECO_SDC_FILES = $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC)

# The base stages take every SDC beside their own as an input. The ECO's constraints are none of theirs, so they
# are left out here, ahead of the flow's settings, or adding them would rebuild every stage of the base.
override FLOW_SCRIPTS = flow/flow.mk flow/load.tcl $(PNR_HOOKS) $(FLOW_SDC) \
  $(filter-out $(ECO_SDC_FILES),$(wildcard $(dir $(FLOW_SDC))*.sdc))

# Repair margins: slew in percent of the 80 ps limit, setup and hold in ps
ECO_HOLD_UNCERTAINTY    = 10
# Aimed 20% under 80 ps, as the base aims under 100 ps, slew repair changed 2,401 instances of run 19's base
# (3.99%) and still left 30 pins over the limit at sign-off, so it aims 5% under, and double width takes the rest.
ECO_REPAIR_SLEW_MARGIN  = 5
ECO_REPAIR_SETUP_MARGIN = 5
# Hold is aimed 6 ps over zero. At 2 ps the ECO on release 1.2's base (run g15) left +2.5 ps at FF in the flow; at
# 6 ps it added 114 hold buffers, 179 of 60,065 instances changed in all (0.30%), and left +6.0 ps
# (runs/e01_eco_revision.rst, release 1.2).
ECO_REPAIR_HOLD_MARGIN  = 6
# Input-port paths get more, on their minimum input delay. The base's 15 ps asked for 1,140 hold buffers at 150
# ends of run 16, while its worst port path (ring_in_data[8]) read 5.8 ps of hold slack in the flow and 5.2 ps in
# sign-off.
ECO_PORT_HOLD_MARGIN    = 5

# Each round's parasitics come from OpenROAD's extractor, as sign-off's do (eco/eco_extract.tcl)
ECO_EXTRACT_RUN ?= openroad -no_init -exit -threads $(FLOW_THREADS)
ECO_EXTRACT_VERSION := $(shell openroad -version 2>/dev/null)

ECO_SCRIPTS = eco/eco.mk eco/eco_common.tcl eco/eco_extract.tcl flow/load.tcl flow/repair.tcl flow/timing_report.tcl tools/pnr_hooks.tcl
ECO_SETTINGS = $(ECO_HOLD_UNCERTAINTY) | $(ECO_REPAIR_SLEW_MARGIN) | $(ECO_REPAIR_SETUP_MARGIN) | $(ECO_REPAIR_HOLD_MARGIN) | \
  $(ECO_PORT_HOLD_MARGIN) | $(HOLD_BUFFER_CELLS) | $(FLOW_DONT_USE) | $(FILL_CELLS) | $(SIGNAL_LAYERS) | $(PNR_EXE) | \
  OpenROAD $(ECO_EXTRACT_VERSION)

ECO_STAGE = mkdir -p $(ECO_REPORTS) $(ECO_LOGS) && \
  RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_REPORTS) LOGS_DIR=$(ECO_LOGS) ECO_SCRIPTS=$(CURDIR)/eco \
  ECO_BASE_DB=$(ECO_BASE_DB) ECO_HOLD_UNCERTAINTY=$(ECO_HOLD_UNCERTAINTY) ECO_SLEW_MARGIN=$(ECO_REPAIR_SLEW_MARGIN) \
  ECO_SETUP_MARGIN=$(ECO_REPAIR_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_REPAIR_HOLD_MARGIN) \
  ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN) ECO_EXTRACT_RUN="$(ECO_EXTRACT_RUN)" FLOW_SDC=$(2) ECO_STAGE_DB=$(3) \
  $(PNR_RUN) eco/$(1).tcl > $(ECO_LOGS)/$(1).log 2>&1 || { tail -n 30 $(ECO_LOGS)/$(1).log; exit 1; }

.PHONY: eco eco-report eco-image
eco: $(ECO_DIR)/6_final.gds eco-image eco-report

# Rebuilt when the base's database, the scripts or the settings change in content
$(ECO_STAMPS)/eco.in: $(ECO_BASE_DB) FORCE
	@mkdir -p $(ECO_STAMPS)
	@$(STAMP) $@ $(ECO_BASE_DB) $(ECO_SCRIPTS) $(ECO_SDC_FILES) constraints/$(DESIGN)_func.sdc \
	  constraints/$(DESIGN)_shift.sdc constraints/$(DESIGN)_common.sdc eco/eco_func.tcl eco/eco_shift.tcl \
	  eco/eco_final.tcl --text "$(ECO_SETTINGS)"

$(ECO_DIR)/6_1_eco_func.odb: $(ECO_STAMPS)/eco.in
	$(call ECO_STAGE,eco_func,$(ECO_FUNC_SDC),$(ECO_BASE_DB))

# Hold of the shift paths with the shift constraints, as in the base
$(ECO_DIR)/6_2_eco_shift.odb: $(ECO_DIR)/6_1_eco_func.odb
	$(call ECO_STAGE,eco_shift,$(ECO_SHIFT_SDC),$<)

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef &: $(ECO_DIR)/6_2_eco_shift.odb
	$(call ECO_STAGE,eco_final,$(ECO_FUNC_SDC),$<)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def flow/gds_merge.py
	$(GDS_PYTHON) flow/gds_merge.py --def $< --tech $(LAYER_MAP_TECH) --lef $(FLOW_LEF_FILES) \
	  --gds $(GDS_FILES) --black-box 'fakeram.*' --out $@ > $(ECO_LOGS)/6_gds.log 2>&1 || { tail -n 20 $(ECO_LOGS)/6_gds.log; exit 1; }

eco-image: $(ECO_DIR)/6_final_small.png
$(ECO_DIR)/6_final.png: $(ECO_DIR)/6_final.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ $(IMAGE_RUN) flow/layout_image.tcl > $(ECO_LOGS)/6_final_image.log 2>&1
$(ECO_DIR)/6_final_small.png: $(ECO_DIR)/6_final.png
	convert $< -filter Box -resize 800x -colors 64 $@

# Slack of the base and the ECO at SS, TT and FF in both modes, under the ECO's constraints, and the changes by class
ECO_TIMING = $(foreach level,base eco,$(foreach mode,func shift,$(ECO_REPORTS)/eco_timing_$(level)_$(mode).rpt))

$(ECO_REPORTS)/eco_timing_base_%.rpt: $(ECO_STAMPS)/eco.in eco/eco_timing.tcl
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	TIMING_DB=$(ECO_BASE_DB) TIMING_SPEF=$(ECO_BASE_SPEF) FLOW_SDC=constraints/$(ECO_DESIGN)_$*.sdc TIMING_OUT=$@ \
	  $(PNR_RUN) eco/eco_timing.tcl > $(ECO_LOGS)/eco_timing_base_$*.log 2>&1 || { tail -n 20 $(ECO_LOGS)/eco_timing_base_$*.log; exit 1; }

$(ECO_REPORTS)/eco_timing_eco_%.rpt: $(ECO_DIR)/6_final.odb eco/eco_timing.tcl
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	TIMING_DB=$(ECO_DIR)/6_final.odb TIMING_SPEF=$(ECO_DIR)/6_final.spef FLOW_SDC=constraints/$(ECO_DESIGN)_$*.sdc \
	  TIMING_OUT=$@ $(PNR_RUN) eco/eco_timing.tcl > $(ECO_LOGS)/eco_timing_eco_$*.log 2>&1 || { tail -n 20 $(ECO_LOGS)/eco_timing_eco_$*.log; exit 1; }

eco-report: $(ECO_REPORTS)/eco_summary.rpt
	@cat $<
$(ECO_REPORTS)/eco_summary.rpt: $(ECO_TIMING) eco/eco_report.py
	$(PYTHON) eco/eco_report.py --changes $(ECO_REPORTS)/eco_changes_func.tsv $(ECO_REPORTS)/eco_changes_shift.tsv \
	  --base-instances $(ECO_REPORTS)/eco_base_instances.txt --timing-dir $(ECO_REPORTS) --budget-percent 4 > $@.partial
	mv $@.partial $@

# Sign-off of the ECO level against its own limits, then the project's checks on its layout. The scan chains
# are the base's, and the population check counts what is still short at the new limits.
ECO_SIGNOFF_DIR = build/signoff_eco
ECO_CHECKS_DIR  = build/checks_eco

.PHONY: signoff-eco eco-signoff-step
signoff-eco: $(ECO_DIR)/6_final.gds eco-image eco-report
	signoff run signoff/$(ECO_DESIGN).toml $(SIGNOFF_FLAGS) -D base=$(RESULTS_DIR) -D eco=$(ECO_DIR) --out $(ECO_SIGNOFF_DIR) \
	  > $(ECO_LOGS)/signoff.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|ERROR|N/A) |^SIGNOFF" $(ECO_LOGS)/signoff.log; \
	  $(MAKE) --no-print-directory checks RESULTS_DIR=$(ECO_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR) \
	    CHECKS_FUNC_SDC=$(ECO_FUNC_SDC) CHECKS_SHIFT_SDC=$(ECO_SHIFT_SDC) \
	    CHECKS_SCAN_REPORT=$(REPORTS_DIR)/scan_chains.rpt ECO_HOLD_MARGIN=0 || status=1; \
	  echo "$(ECO_DESIGN): sign-off and checks exit $$status"; exit $$status

# make signoff runs the ECO level once the base is built, ahead of the base's own sign-off. A miss of the ECO
# does not stop the base's run, and its status fails make signoff at the end.
SIGNOFF_LEVEL_STATUS += $(ECO_LOGS)/signoff.status
signoff: eco-signoff-step
eco-signoff-step: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(ECO_LOGS); $(MAKE) --no-print-directory signoff-eco; echo $$? > $(ECO_LOGS)/signoff.status

# The fix revision, on the ECO level's routed database
include eco/fix/fix.mk
include eco/fix/layout.mk
