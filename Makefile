# Udine-ULGB: synthesis, layout stages and the checks that CI runs on them

DESIGN      = udine_ulgb
RESULTS_DIR = build/$(DESIGN)
REPORTS_DIR = $(RESULTS_DIR)/reports
LOGS_DIR    = $(RESULTS_DIR)/logs
STAMP_DIR   = $(RESULTS_DIR)/stamps
THREADS     = 8
FLOW_THREADS = $(THREADS)
PYTHON     ?= python3
STAMP       = $(PYTHON) flow/hash/stamp.py

# Sources in the order that design.json gives, else the package first
RTL_FILES ?= $(or $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])' 2>/dev/null), \
                  $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# Constraints by mode; layout works in the functional mode
FUNC_SDC        = constraints/$(DESIGN)_func.sdc
SHIFT_SDC       = constraints/$(DESIGN)_shift.sdc
SYNTH_SDC_FILES = $(FUNC_SDC) constraints/$(DESIGN)_common.sdc
FLOW_SDC        = $(FUNC_SDC)

# The mode file with the shared part written in, for steps that want one file
FLATTEN_SDC = sed -e '/$(DESIGN)_common.sdc\]$$/{r constraints/$(DESIGN)_common.sdc' -e 'd;}' $(1) > $(2)

# Cells that synthesis leaves alone: the x4 flops that have no scan twin, the scan flops that the flow swaps in
# after the floorplan, latches, and the fractional sizes that layout does not use. With the fractional sizes the
# standard cells took 11% less area, but their weak drive left 200 times the negative slack before layout.
SYNTH_DONT_USE = DFFHQx4* DFFLQx4* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

SYNTH_NETLIST = $(RESULTS_DIR)/1_synth.v
SYNTH_SDC     = $(RESULTS_DIR)/1_synth.sdc

.PHONY: all synth equivalence early ci-flow ci bench-faults FORCE
all: ci-flow

include tools/tools.mk
# The ECO level comes ahead of the flow, whose stage inputs it narrows
include eco/eco.mk
FLOW_MK ?= flow/flow.mk
-include $(FLOW_MK)
include checks/checks.mk
include views/views.mk

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

equivalence: $(EQUIV_DIR)/pass

# Constraints and taps of the placed layout against the locked limits
early: $(PLACED_DEF) | $(LOGS_DIR)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(RESULTS_DIR)/early > $(LOGS_DIR)/early.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|N/A) |^ +(fail|note)|^SIGNOFF" $(LOGS_DIR)/early.log; exit $$status

ci-flow: synth place equivalence early

# Testbench runs on RTL beyond design.json's twelve: resynchronization, reset edges and the shadow's reset
bench-faults:
	OUT=build/bench_faults bash tests/bench_faults.sh

# Every check of a landing: model, vectors, sign-off of the function, the flow to placement and its checks
ci:
	bash checks/ci.sh

# build/ may be a link to a cache that is not there yet
$(STAMP_DIR) $(LOGS_DIR) $(REPORTS_DIR):
	@if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; fi
	@mkdir -p $@

FORCE:
