# Fix revision's layout: the gate-level change on spare cells of the stepping's routed database, metal and vias only


FIX_REPORTS  = $(FIX_DIR)/reports
FIX_START_DB = $(ECO_DIR)/6_final.odb
FIX_CHANGE   = eco/fix/change.txt

# The clock trunk runs on M6 and M7, and M8 and M9 carry only the supply. The fix's nets route below them, and
# every net within FIX_HOLD_REACH um of the touched nets is held while the router runs.
FIX_FROZEN_LAYERS  = M6 M7 M8 M9
FIX_ROUTING_LAYERS = M2-M5
FIX_HOLD_REACH     = 20

FIX_SCRIPTS  = eco/fix/layout.mk eco/fix/fix.tcl flow/load.tcl tools/pnr_hooks.tcl $(ECO_FUNC_SDC)
FIX_SETTINGS = $(FIX_FROZEN_LAYERS) | $(FIX_ROUTING_LAYERS) | $(FIX_HOLD_REACH) | $(SIGNAL_LAYERS) | $(PNR_VERSION)

.PHONY: fix fix-report fix-image
fix: $(FIX_DIR)/6_final.gds $(FIX_REPORTS)/fix_nets.rpt fix-image fix-report

$(FIX_STAMPS)/fix.in: $(FIX_START_DB) FORCE | $(FIX_STAMPS)
	@$(STAMP) $@ $(FIX_START_DB) $(FIX_CHANGE) $(FIX_SCRIPTS) --text "$(FIX_SETTINGS)"

$(FIX_DIR)/6_final.odb $(FIX_DIR)/6_final.def $(FIX_DIR)/6_final.v &: $(FIX_STAMPS)/fix.in | $(FIX_LOGS)
	@mkdir -p $(FIX_REPORTS)
	RESULTS_DIR=$(FIX_DIR) REPORTS_DIR=$(FIX_REPORTS) LOGS_DIR=$(FIX_LOGS) FLOW_SDC=$(ECO_FUNC_SDC) \
	  FIX_START_DB=$(FIX_START_DB) FIX_CHANGE=$(FIX_CHANGE) FIX_FROZEN_LAYERS="$(FIX_FROZEN_LAYERS)" \
	  FIX_ROUTING_LAYERS=$(FIX_ROUTING_LAYERS) FIX_HOLD_REACH=$(FIX_HOLD_REACH) \
	  $(PNR_RUN) eco/fix/fix.tcl > $(FIX_LOGS)/fix.log 2>&1 || { tail -n 30 $(FIX_LOGS)/fix.log; exit 1; }
	@grep "^fix:" $(FIX_LOGS)/fix.log

# Wiring changed only on the nets that the fix touched, and nothing on the frozen layers
$(FIX_REPORTS)/fix_nets.rpt: $(FIX_DIR)/6_final.def eco/fix/fix_nets.py
	$(PYTHON) eco/fix/fix_nets.py --start $(ECO_DIR)/6_final.def --fix $< --touched $(FIX_REPORTS)/fix_nets.txt \
	  --frozen-layers $(FIX_FROZEN_LAYERS) --out $@.partial
	mv $@.partial $@

# Parasitics as sign-off extracts them, for the fix's timing report
$(FIX_DIR)/6_final.spef: $(FIX_DIR)/6_final.def eco/eco_extract.tcl
	ECO_EXTRACT_DEF=$< ECO_EXTRACT_SPEF=$@ ECO_EXTRACT_LEFS="$(FLOW_LEF_FILES)" \
	  $(ECO_EXTRACT_RUN) eco/eco_extract.tcl > $(FIX_LOGS)/6_final_extract.log 2>&1 \
	  || { tail -n 20 $(FIX_LOGS)/6_final_extract.log; exit 1; }

$(FIX_DIR)/6_final.gds: $(FIX_DIR)/6_final.def flow/gds_merge.py
	$(GDS_PYTHON) flow/gds_merge.py --def $< --tech $(LAYER_MAP_TECH) --lef $(FLOW_LEF_FILES) \
	  --gds $(GDS_FILES) --black-box 'fakeram.*' --out $@ > $(FIX_LOGS)/6_gds.log 2>&1 || { tail -n 20 $(FIX_LOGS)/6_gds.log; exit 1; }

fix-image: $(FIX_DIR)/6_final_small.png $(FIX_DIR)/6_final_fix_nets_small.png
$(FIX_DIR)/6_final.png: $(FIX_DIR)/6_final.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ $(IMAGE_RUN) flow/layout_image.tcl > $(FIX_LOGS)/6_final_image.log 2>&1
$(FIX_DIR)/6_final_small.png: $(FIX_DIR)/6_final.png
	convert $< -filter Box -resize 800x -colors 64 $@

# The fix's corner of the die with only the nets it routed
$(FIX_DIR)/6_final_fix_nets.png: $(FIX_DIR)/6_final.def eco/fix/fix_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< FIX_NETS=$(FIX_REPORTS)/fix_nets.txt LAYOUT_IMAGE=$@ \
	  $(IMAGE_RUN) eco/fix/fix_image.tcl > $(FIX_LOGS)/6_final_fix_nets_image.log 2>&1
$(FIX_DIR)/6_final_fix_nets_small.png: $(FIX_DIR)/6_final_fix_nets.png
	convert $< -filter Box -resize 1100x -colors 64 $@

# Setup, hold and transition at the fix's ends and on its nets, on the stepping and on the fix, at SS, TT and FF
FIX_TIMING = $(FIX_REPORTS)/fix_timing_stepping.tsv $(FIX_REPORTS)/fix_timing_fix.tsv
$(FIX_REPORTS)/fix_timing_stepping.tsv: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(FIX_DIR)/6_final.def eco/fix/fix_timing.tcl
	@mkdir -p $(FIX_REPORTS) $(FIX_LOGS)
	TIMING_DB=$(ECO_DIR)/6_final.odb TIMING_SPEF=$(ECO_DIR)/6_final.spef FLOW_SDC=$(ECO_FUNC_SDC) FIX_CHANGE=$(FIX_CHANGE) \
	  FIX_NETS=$(FIX_REPORTS)/fix_nets.txt TIMING_OUT=$@ $(PNR_RUN) eco/fix/fix_timing.tcl > $(FIX_LOGS)/fix_timing_stepping.log 2>&1 \
	  || { tail -n 20 $(FIX_LOGS)/fix_timing_stepping.log; exit 1; }
$(FIX_REPORTS)/fix_timing_fix.tsv: $(FIX_DIR)/6_final.odb $(FIX_DIR)/6_final.spef $(FIX_CHANGE) eco/fix/fix_timing.tcl
	@mkdir -p $(FIX_REPORTS) $(FIX_LOGS)
	TIMING_DB=$(FIX_DIR)/6_final.odb TIMING_SPEF=$(FIX_DIR)/6_final.spef FLOW_SDC=$(ECO_FUNC_SDC) FIX_CHANGE=$(FIX_CHANGE) \
	  FIX_NETS=$(FIX_REPORTS)/fix_nets.txt TIMING_OUT=$@ $(PNR_RUN) eco/fix/fix_timing.tcl > $(FIX_LOGS)/fix_timing_fix.log 2>&1 \
	  || { tail -n 20 $(FIX_LOGS)/fix_timing_fix.log; exit 1; }

fix-report: $(FIX_REPORTS)/fix_summary.rpt
	@cat $<
$(FIX_REPORTS)/fix_summary.rpt: $(FIX_TIMING) $(FIX_REPORTS)/fix_nets.rpt eco/fix/fix_report.py
	$(PYTHON) eco/fix/fix_report.py --spares $(FIX_REPORTS)/fix_spares.tsv --nets $(FIX_REPORTS)/fix_nets.rpt \
	  --stepping $(FIX_REPORTS)/fix_timing_stepping.tsv --fix $(FIX_REPORTS)/fix_timing_fix.tsv \
	  --max-transition $(ECO_MAX_SLEW) > $@.partial
	mv $@.partial $@

# Sign-off of the fix level against the stepping's limits, then the project's checks on its layout, the clock
# tree's insertion and skew among them. The scan chains are the base's.
FIX_SIGNOFF_DIR = build/signoff_fix
FIX_CHECKS_DIR  = build/checks_fix

.PHONY: signoff-fix fix-signoff-step
signoff-fix: fix-sources fix-synth $(FIX_DIR)/6_final.gds fix-image fix-report
	signoff run $(FIX_SIGNOFF) $(SIGNOFF_FLAGS) -D eco=$(ECO_DIR) -D fix=$(FIX_DIR) --out $(FIX_SIGNOFF_DIR) \
	  > $(FIX_LOGS)/signoff.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF" $(FIX_LOGS)/signoff.log; \
	  $(MAKE) --no-print-directory checks RESULTS_DIR=$(FIX_DIR) CHECKS_DIR=$(FIX_CHECKS_DIR) \
	    CHECKS_FUNC_SDC=$(ECO_FUNC_SDC) CHECKS_SHIFT_SDC=$(ECO_SHIFT_SDC) \
	    CHECKS_SCAN_REPORT=$(REPORTS_DIR)/scan_chains.rpt ECO_HOLD_MARGIN=0 \
	    SPARE_MAP_USED=$(FIX_REPORTS)/fix_spares.tsv || status=1; \
	  echo "$(FIX_DESIGN): sign-off and checks exit $$status"; exit $$status

# make signoff runs the fix level after the stepping's, ahead of the base's own sign-off
SIGNOFF_LEVEL_STATUS += $(FIX_LOGS)/signoff.status
signoff: fix-signoff-step
fix-signoff-step: eco-signoff-step
	@mkdir -p $(FIX_LOGS); $(MAKE) --no-print-directory signoff-fix; echo $$? > $(FIX_LOGS)/signoff.status
