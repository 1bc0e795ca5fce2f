# Hand-off views of each revision, and their read-back by the programs that use them

VIEWS_REVISIONS ?= base eco fix
REVISION        ?= base

# Where each revision's final layout, sign-off extraction and constraints are
VIEWS_RESULTS_base     ?= $(RESULTS_DIR)
VIEWS_RESULTS_eco      ?= build/$(DESIGN)_eco
VIEWS_SIGNOFF_base     ?= build/signoff_full
VIEWS_SIGNOFF_eco      ?= build/signoff_eco
VIEWS_CONSTRAINTS_base ?= constraints/$(DESIGN)
VIEWS_CONSTRAINTS_eco  ?= constraints/$(DESIGN)_eco
# The fix revision keeps the stepping's constraints
VIEWS_RESULTS_fix      ?= build/$(DESIGN)_fix
VIEWS_SIGNOFF_fix      ?= build/signoff_fix
VIEWS_CONSTRAINTS_fix  ?= constraints/$(DESIGN)_eco

VIEWS_SOURCE  = $(VIEWS_RESULTS_$(REVISION))
VIEWS_DIR     = $(VIEWS_SOURCE)/views
VIEWS_WORK    = $(VIEWS_SOURCE)/views_work
VIEW          = $(VIEWS_DIR)/$(DESIGN)

# The final files are named by their absolute paths, so that make takes them as they stand and never reruns a
# layout stage for a view.
VIEWS_FINAL   = $(abspath $(VIEWS_SOURCE))/6_final
VIEWS_SPEF_IN = $(abspath $(VIEWS_SIGNOFF_$(REVISION)))/parasitics

VIEWS_MODES         = func shift
VIEWS_MODEL_CORNERS = SS FF
VIEWS_SPEF_CORNERS  = SS TT FF
VIEWS_SIGNAL_LAYERS = M1 M2 M3 M4 M5 M6 M7
VIEWS_STRAP_LAYERS  = M8
VIEWS_SUPPLY_LAYER  = M9
VIEWS_PIN_LAYERS    = $(sort $(PIN_LAYERS_VERTICAL_EDGES) $(PIN_LAYERS_HORIZONTAL_EDGES))
VIEWS_TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Libraries of one corner; the fast corner's later RVT file repeats cells of the first
VIEWS_LIBS = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(sort \
               $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))) \
             $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_128x64.lib

TIMER_RUN ?= sta -no_init -exit -threads $(FLOW_THREADS)

# Runs a step into its log; a timer log may hold only the warnings that are known here, on the kit's
# libraries (1212) and on fill, decap and tap cells, which have no timing view (198).
VIEWS_LOG = $(VIEWS_WORK)/$(1).log
VIEWS_STEP = mkdir -p $(VIEWS_DIR) $(VIEWS_WORK) && $(2) > $(call VIEWS_LOG,$(1)) 2>&1 \
  || { tail -n 20 $(call VIEWS_LOG,$(1)); exit 1; }
VIEWS_UNEXPECTED = grep -E "^(Warning|Error)" $(1) \
  | grep -v -E "^Warning 1212: |^Warning 198: .* module (FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* not found"
VIEWS_TIMER_WARNINGS = ! $(call VIEWS_UNEXPECTED,$(call VIEWS_LOG,$(1)))

.PHONY: views views-revision

views:
	@for revision in $(VIEWS_REVISIONS); do \
	  echo "views of $$revision"; \
	  $(MAKE) --no-print-directory views-revision REVISION=$$revision || exit 1; \
	done

VIEWS_FILES = $(VIEW).gds $(VIEW).v $(VIEW).lef \
              $(foreach mode,$(VIEWS_MODES),$(VIEW)_$(mode).sdc) \
              $(foreach corner,$(VIEWS_MODEL_CORNERS),$(VIEW)_$(corner).lib) \
              $(foreach corner,$(VIEWS_SPEF_CORNERS),$(VIEW)_$(corner).spef)
VIEWS_READ = lef gds $(foreach corner,$(VIEWS_MODEL_CORNERS),model_$(corner)) \
             $(foreach corner,$(VIEWS_SPEF_CORNERS),timing_func_$(corner)) timing_shift_FF

views-revision: $(VIEWS_FILES) $(foreach read,$(VIEWS_READ),$(VIEWS_WORK)/$(read).pass)
	@cat $(foreach read,$(VIEWS_READ),$(VIEWS_WORK)/$(read).pass)
	@ls -l $(VIEWS_FILES)

# The ring ports' extremes over transition and load, which the integration notes quote for the wire between the
# two instances
.PHONY: ring-extremes
ring-extremes: $(VIEW)_SS.lib $(VIEW)_FF.lib views/ring_extremes.py
	@$(PYTHON) views/ring_extremes.py $(VIEW)_SS.lib $(VIEW)_FF.lib

# Layout, netlist and constraints as they stand
$(VIEW).gds: $(VIEWS_FINAL).gds
	mkdir -p $(VIEWS_DIR) && cp $< $@
$(VIEW).v: $(VIEWS_FINAL).v
	mkdir -p $(VIEWS_DIR) && cp $< $@

VIEWS_SDC_INPUTS = $(wildcard constraints/*.sdc) views/flatten_sdc.py
$(VIEW)_%.sdc: $(VIEWS_CONSTRAINTS_$(REVISION))_%.sdc $(VIEWS_SDC_INPUTS)
	mkdir -p $(VIEWS_DIR) && $(PYTHON) views/flatten_sdc.py $< --out $@

# The model takes the clock port's driving cell into every arc, so its constraints leave drives out
$(VIEWS_WORK)/model_func.sdc: $(VIEWS_CONSTRAINTS_$(REVISION))_func.sdc $(VIEWS_SDC_INPUTS)
	mkdir -p $(VIEWS_WORK) && $(PYTHON) views/flatten_sdc.py $< --drop set_driving_cell --out $@

# Sign-off's extraction, which must come from this layout
$(VIEW)_%.spef: $(VIEWS_SPEF_IN)/%.spef $(VIEWS_FINAL).def
	@if [ ! $< -nt $(VIEWS_FINAL).def ]; then echo "$< is older than the final layout: run sign-off first"; exit 1; fi
	mkdir -p $(VIEWS_DIR) && cp $< $@

$(VIEW).lef: $(VIEWS_FINAL).odb views/abstract.tcl
	@$(call VIEWS_STEP,abstract,VIEWS_ODB=$< VIEWS_LEF=$@ VIEWS_SIGNAL_LAYERS="$(VIEWS_SIGNAL_LAYERS)" \
	  VIEWS_STRAP_LAYERS="$(VIEWS_STRAP_LAYERS)" $(PNR_RUN) views/abstract.tcl)

# One corner loaded in each session, so that no other corner's delays reach the model
$(VIEW)_%.lib: $(VIEWS_FINAL).odb $(VIEW)_%.spef $(VIEWS_WORK)/model_func.sdc views/timing_model.tcl
	@$(call VIEWS_STEP,model_$*,VIEWS_ODB=$< VIEWS_SPEF=$(VIEW)_$*.spef VIEWS_SDC=$(VIEWS_WORK)/model_func.sdc \
	  VIEWS_LIB_FILES="$(call VIEWS_LIBS,$*)" VIEWS_LIBRARY=$(DESIGN)_$* VIEWS_MODEL=$@ \
	  $(PNR_RUN) views/timing_model.tcl)

# Read-back

# Mode and corner of a timing read-back, from its name (timing_func_SS)
TIMING_MODE   = $(word 1,$(subst _, ,$*))
TIMING_CORNER = $(word 2,$(subst _, ,$*))

$(VIEWS_WORK)/lef.pass: $(VIEW).lef $(VIEW).v views/read_lef.tcl views/ports.tcl
	@$(call VIEWS_STEP,read_lef,VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$< VIEWS_NETLIST=$(VIEW).v \
	  VIEWS_PIN_LAYERS="$(VIEWS_PIN_LAYERS)" VIEWS_SIGNAL_LAYERS="$(VIEWS_SIGNAL_LAYERS)" \
	  VIEWS_SUPPLY_LAYER=$(VIEWS_SUPPLY_LAYER) $(PNR_RUN) views/read_lef.tcl)
	grep -E "^LEF " $(call VIEWS_LOG,read_lef) > $@

$(VIEWS_WORK)/gds.pass: $(VIEW).gds $(VIEWS_FINAL).def views/read_gds.py
	@$(call VIEWS_STEP,read_gds,$(GDS_PYTHON) views/read_gds.py --gds $< --def $(VIEWS_FINAL).def --top $(DESIGN))
	grep -E "^GDS " $(call VIEWS_LOG,read_gds) > $@

# The FF model is read after the SS one, whose delays it must undercut
$(VIEWS_WORK)/model_FF.pass: $(VIEWS_WORK)/model_SS.pass
$(VIEWS_WORK)/model_%.pass: $(VIEW)_%.lib $(VIEW).v views/read_model.tcl views/ports.tcl
	@$(call VIEWS_STEP,read_model_$*,VIEWS_MODEL=$< VIEWS_NETLIST=$(VIEW).v VIEWS_WRAPPER=$(VIEWS_WORK)/model_$*_top.v \
	  VIEWS_FIGURES=$(VIEWS_WORK)/model_$*.figures $(if $(filter FF,$*),VIEWS_SLOWER=$(VIEWS_WORK)/model_SS.figures) \
	  $(TIMER_RUN) views/read_model.tcl)
	@$(call VIEWS_TIMER_WARNINGS,read_model_$*)
	grep -E "^model " $(call VIEWS_LOG,read_model_$*) > $@

$(VIEWS_WORK)/timing_%.pass: $(VIEW).v $(foreach mode,$(VIEWS_MODES),$(VIEW)_$(mode).sdc) \
                             $(foreach corner,$(VIEWS_SPEF_CORNERS),$(VIEW)_$(corner).spef) views/read_timing.tcl
	@$(call VIEWS_STEP,read_timing_$*,VIEWS_NETLIST=$(VIEW).v VIEWS_SPEF=$(VIEW)_$(TIMING_CORNER).spef \
	  VIEWS_SDC=$(VIEW)_$(TIMING_MODE).sdc VIEWS_MODE=$(TIMING_MODE) VIEWS_CORNER=$(TIMING_CORNER) \
	  VIEWS_LIB_FILES="$(call VIEWS_LIBS,$(TIMING_CORNER))" $(TIMER_RUN) views/read_timing.tcl)
	@$(call VIEWS_TIMER_WARNINGS,read_timing_$*)
	grep -E "^timing " $(call VIEWS_LOG,read_timing_$*) > $@

# Each read-back must fail on a copy of its view with one planted fault
VIEWS_FAULTS = $(VIEWS_WORK)/faults
VIEWS_LEF_FAULTS = pin_edge pin_missing obstruction_missing supply_layer
VIEWS_CAUGHT = if $(2) > $(VIEWS_FAULTS)/$(1).log 2>&1; then echo "not caught: $(1)"; status=1; \
  else echo "caught: $(1): $$(grep -m1 -E '^fault:' $(VIEWS_FAULTS)/$(1).log || grep -m1 -E '^Error' $(VIEWS_FAULTS)/$(1).log)"; fi

.PHONY: views-faults
views-faults: views-revision views/plant_faults.py
	@rm -rf $(VIEWS_FAULTS) && mkdir -p $(VIEWS_FAULTS)
	@$(PYTHON) views/plant_faults.py --views $(VIEWS_DIR) --design $(DESIGN) --out $(VIEWS_FAULTS)
	@status=0; \
	for fault in $(VIEWS_LEF_FAULTS); do \
	  $(call VIEWS_CAUGHT,$$fault,VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_FAULTS)/$$fault.lef \
	    VIEWS_NETLIST=$(VIEW).v VIEWS_PIN_LAYERS="$(VIEWS_PIN_LAYERS)" VIEWS_SIGNAL_LAYERS="$(VIEWS_SIGNAL_LAYERS)" \
	    VIEWS_SUPPLY_LAYER=$(VIEWS_SUPPLY_LAYER) $(PNR_RUN) views/read_lef.tcl); \
	done; \
	$(call VIEWS_CAUGHT,gds_top,$(GDS_PYTHON) views/read_gds.py --gds $(VIEW).gds --def $(VIEWS_FINAL).def \
	  --top $(DESIGN)_other); \
	$(call VIEWS_CAUGHT,model_corner,VIEWS_MODEL=$(VIEW)_SS.lib VIEWS_NETLIST=$(VIEW).v \
	  VIEWS_WRAPPER=$(VIEWS_FAULTS)/model_top.v VIEWS_FIGURES=$(VIEWS_FAULTS)/model.figures \
	  VIEWS_SLOWER=$(VIEWS_WORK)/model_SS.figures $(TIMER_RUN) views/read_model.tcl); \
	$(call VIEWS_CAUGHT,net_missing,VIEWS_NETLIST=$(VIEW).v VIEWS_SPEF=$(VIEWS_FAULTS)/net_missing.spef \
	  VIEWS_SDC=$(VIEW)_func.sdc VIEWS_MODE=func VIEWS_CORNER=SS VIEWS_LIB_FILES="$(call VIEWS_LIBS,SS)" \
	  $(TIMER_RUN) views/read_timing.tcl); \
	VIEWS_NETLIST=$(VIEW).v VIEWS_SPEF=$(VIEW)_SS.spef VIEWS_SDC=$(VIEWS_FAULTS)/unknown_port.sdc VIEWS_MODE=func \
	  VIEWS_CORNER=SS VIEWS_LIB_FILES="$(call VIEWS_LIBS,SS)" $(TIMER_RUN) views/read_timing.tcl \
	  > $(VIEWS_FAULTS)/unknown_port.log 2>&1 && ! $(call VIEWS_UNEXPECTED,$(VIEWS_FAULTS)/unknown_port.log) > /dev/null; \
	if [ $$? -eq 0 ]; then echo "not caught: unknown_port"; status=1; \
	else echo "caught: unknown_port: $$($(call VIEWS_UNEXPECTED,$(VIEWS_FAULTS)/unknown_port.log) | head -n 1)"; fi; \
	exit $$status
