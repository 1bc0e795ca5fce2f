# Diagnostic build: a placement taken through electrical repair at the limits alone, with no setup or hold
# repair, then the tree, routing and sign-off's timing. It tells a repair that the routed block needs from one that
# only the placement estimate asked for, so it is expected to miss setup.

DIAG_DIR       ?= build/diag
DIAG_PLACEMENT ?= build/$(DESIGN)/3_3_place_global.odb
DIAG_THREADS   ?= 4
# 0 leaves out the electrical repair too, for the routed slew of the nets that it would have buffered
DIAG_REPAIR    ?= 1
DIAG_SIGNOFF   ?= build/diag_signoff
DIAG_CONFIG     = $(DIAG_DIR)/$(DESIGN)_diag.toml

DIAG_STAGE = mkdir -p $(DIAG_DIR)/reports $(DIAG_DIR)/logs && \
  export RESULTS_DIR=$(DIAG_DIR) REPORTS_DIR=$(DIAG_DIR)/reports LOGS_DIR=$(DIAG_DIR)/logs DIAG_REPAIR=$(DIAG_REPAIR) && \
  $(PNR_RUN) $(1) > $(DIAG_DIR)/logs/$(2).log 2>&1 || { tail -n 30 $(DIAG_DIR)/logs/$(2).log; exit 1; }

$(DIAG_DIR)/%: FLOW_THREADS = $(DIAG_THREADS)
diagnostic diagnostic-signoff: FLOW_THREADS = $(DIAG_THREADS)

.PHONY: diagnostic diagnostic-signoff
diagnostic: $(DIAG_DIR)/6_final.def

# The placement is copied as it stands and never remade here, since its folder belongs to another build
$(DIAG_DIR)/3_3_place_global.odb:
	@[ -f $(DIAG_PLACEMENT) ] || { echo "diagnostic: no placement $(DIAG_PLACEMENT)"; exit 1; }
	mkdir -p $(DIAG_DIR) && cp $(DIAG_PLACEMENT) $@ && cp $(dir $(DIAG_PLACEMENT))1_synth.v $(DIAG_DIR)/1_synth.v

$(DIAG_DIR)/3_place.odb: $(DIAG_DIR)/3_3_place_global.odb flow/diagnostic/place.tcl checks/repair_classes.tcl
	$(call DIAG_STAGE,flow/diagnostic/place.tcl,3_place)

# The tree as the release builds it
$(DIAG_DIR)/4_1_cts.odb: $(DIAG_DIR)/3_place.odb flow/cts.tcl
	$(call DIAG_STAGE,flow/cts.tcl,4_1_cts)

$(DIAG_DIR)/4_cts.odb: $(DIAG_DIR)/4_1_cts.odb flow/diagnostic/cts_repair.tcl
	$(call DIAG_STAGE,flow/diagnostic/cts_repair.tcl,4_cts)

$(DIAG_DIR)/5_1_grt.odb: $(DIAG_DIR)/4_cts.odb flow/diagnostic/global_route.tcl
	$(call DIAG_STAGE,flow/diagnostic/global_route.tcl,5_1_grt)

$(DIAG_DIR)/5_2_route.odb: $(DIAG_DIR)/5_1_grt.odb flow/detail_route.tcl
	$(call DIAG_STAGE,flow/detail_route.tcl,5_2_route)

$(DIAG_DIR)/5_3_route_repair.odb: $(DIAG_DIR)/5_2_route.odb flow/diagnostic/route_repair.tcl
	$(call DIAG_STAGE,flow/diagnostic/route_repair.tcl,5_3_route_repair)

# No fill: the diagnostic build is judged on its timing alone
$(DIAG_DIR)/6_final.def: $(DIAG_DIR)/5_3_route_repair.odb flow/diagnostic/final.tcl
	$(call DIAG_STAGE,flow/diagnostic/final.tcl,6_final)

# Sign-off's timing on the diagnostic layout, from the block's configuration with its layout paths moved
$(DIAG_CONFIG): signoff/$(DESIGN).toml
	sed -e 's|build/$(DESIGN)/|$(DIAG_DIR)/|g' $< > $@

diagnostic-signoff: $(DIAG_DIR)/6_final.def $(DIAG_CONFIG)
	signoff run $(DIAG_CONFIG) --only slack,electrical --out $(DIAG_SIGNOFF) > $(DIAG_DIR)/logs/signoff.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|ERROR|N/A) |^SIGNOFF" $(DIAG_DIR)/logs/signoff.log; exit $$status

# Tables at sign-off's slow corner in the functional mode, and the correlation with the placement's
DIAG_CORRELATION = $(DIAG_DIR)/reports/correlation.txt
# The folder of a build with DIAG_REPAIR=0, for the routed slew of the nets that placement buffered
DIAG_UNBUFFERED ?=

.PHONY: diagnostic-correlation
$(DIAG_DIR)/reports/signoff_SS_drivers.tsv: $(DIAG_SIGNOFF)/parasitics/SS.spef flow/diagnostic/signoff_timing.tcl
	DIAG_SIGNOFF=$(DIAG_SIGNOFF) SIGNOFF_MODE=func SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow \
	  STAGE_TIMING=$(DIAG_DIR)/reports/signoff_SS openroad -no_init -exit -threads $(DIAG_THREADS) \
	  flow/diagnostic/signoff_timing.tcl > $(DIAG_DIR)/logs/signoff_timing.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(DIAG_DIR)/logs/signoff_timing.log; exit 1; }

diagnostic-correlation: $(DIAG_DIR)/reports/signoff_SS_drivers.tsv
	$(PYTHON) checks/repair_classes.py --def $(DIAG_DIR)/3_place.def --lef $(FLOW_LEF_FILES) \
	  --out $(DIAG_DIR)/reports/3_place_classes > $(DIAG_DIR)/logs/3_place_classes.log 2>&1 \
	  || { tail -n 1 $(DIAG_DIR)/logs/3_place_classes.log; exit 1; }
	$(PYTHON) flow/diagnostic/correlate.py --placed-def $(DIAG_DIR)/3_place.def --final-def $(DIAG_DIR)/6_final.def \
	  --placed-timing $(DIAG_DIR)/reports/3_place --final-timing $(DIAG_DIR)/reports/signoff_SS \
	  --classes $(DIAG_DIR)/reports/3_place_classes.tsv \
	  $(if $(DIAG_UNBUFFERED),--unbuffered-timing $(DIAG_UNBUFFERED)/reports/signoff_SS \
	    --unbuffered-def $(DIAG_UNBUFFERED)/6_final.def) --out $(DIAG_CORRELATION)
