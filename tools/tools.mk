# Tools and the steps that name them; see tools/README.rst

SYNTH_EXE ?= gatesyn
EQUIV_EXE ?= eqcheck
PNR_EXE   ?= laypnr
SIM_EXE   ?= poppy
PNR_RUN   ?= $(PNR_EXE) -no_init -no_splash -exit -threads $(FLOW_THREADS)
export PNR_HOOKS = $(CURDIR)/tools/pnr_hooks.tcl
IMAGE_RUN ?= openroad -no_init -exit -threads $(FLOW_THREADS)

SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>&1 | head -n 1)
EQUIV_VERSION := $(shell $(EQUIV_EXE) --version 2>&1 | head -n 1)
PNR_VERSION   := $(shell $(PNR_EXE) -version 2>&1 | head -n 1)

# Slow-corner libraries: LVT and SLVT for synthesis, every flavour for the equivalence check
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT SLVT,$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
             $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_128x64.lib
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
             $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_128x64.lib

# Synthesis, which gives the same netlist at any thread count
SYNTH_SETTINGS = $(SYNTH_VERSION) | $(DESIGN) | $(SYNTH_DONT_USE) | $(SYNTH_LIBS)

$(STAMP_DIR)/synth.in: FORCE | $(STAMP_DIR)
	@$(STAMP) $@ $(RTL_FILES) $(SYNTH_SDC_FILES) tools/synth.tcl --text "$(SYNTH_SETTINGS)"

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(STAMP_DIR)/synth.in | $(LOGS_DIR) $(REPORTS_DIR)
	rm -rf $(RESULTS_DIR)/1_synth_stages
	SYNTH_OUT=$(RESULTS_DIR) SYNTH_THREADS=$(THREADS) DESIGN=$(DESIGN) RTL_FILES="$(RTL_FILES)" \
	SYNTH_SDC=$(FUNC_SDC) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	$(SYNTH_EXE) tools/synth.tcl > $(LOGS_DIR)/1_synth.log 2>&1 || { tail -n 30 $(LOGS_DIR)/1_synth.log; exit 1; }
	grep -h "^Note: \[FLOW-04[0-2]\]" $(LOGS_DIR)/1_synth.log
	$(call FLATTEN_SDC,$(FUNC_SDC),$(SYNTH_SDC))

# Equivalence of the last placed netlist with the RTL, scan held off. The checker refuses inputs in its own
# folder and paths through links, so it runs in the real folder with its inputs one level below.
EQUIV_DIR = $(RESULTS_DIR)/eqcheck
EQUIV_SETTINGS = $(SYNTH_VERSION) | $(EQUIV_VERSION) | $(DESIGN) | $(EQUIV_LIBS)

$(STAMP_DIR)/eqcheck.in: $(SYNTH_NETLIST) $(PLACED_NETLIST) FORCE | $(STAMP_DIR)
	@$(STAMP) $@ $(PLACED_NETLIST) $(RTL_FILES) $(RESULTS_DIR)/1_synth_stages tools/eqcheck_job.yaml tools/remove_ports.py \
	  --text "$(EQUIV_SETTINGS)"

$(EQUIV_DIR)/pass: $(STAMP_DIR)/eqcheck.in | $(LOGS_DIR)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --threads $(THREADS) \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(LOGS_DIR)/eqcheck_ref.log 2>&1 \
	  || { tail -n 30 $(LOGS_DIR)/eqcheck_ref.log; exit 1; }
	$(PYTHON) tools/remove_ports.py $(PLACED_NETLIST) --top $(DESIGN) --port scan_out > $(EQUIV_DIR)/in/net.v
	cp -r $(RESULTS_DIR)/1_synth_stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))',)|" -e 's|,\]|]|' \
	  tools/eqcheck_job.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -n 5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
	touch $@
