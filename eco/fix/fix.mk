# Fix revision of udine_ulgb: patched copies of the sources and the synthesis of the patched RTL, level udine_ulgb_fix

FIX_DESIGN = $(DESIGN)_fix
FIX_DIR    = build/$(FIX_DESIGN)
FIX_SRC    = $(FIX_DIR)/src
FIX_STAMPS = $(FIX_DIR)/stamps
FIX_LOGS   = $(FIX_DIR)/logs

# The RTL patch must be there. The model and bench patches are written from the specification on their own, and
# each is applied once its file exists.
FIX_RTL_PATCH   = eco/fix/rtl.patch
FIX_MODEL_PATCH = eco/fix/model.patch
FIX_BENCH_PATCH = eco/fix/tb.patch
FIX_PATCHES     = $(FIX_RTL_PATCH) $(wildcard $(FIX_MODEL_PATCH) $(FIX_BENCH_PATCH))
FIX_BENCH_RUNS  = eco/fix/bench_runs.txt

# Every file of the copied folders but Python's caches, and the model's own test, which the model patch follows
FIX_COPIED = $(shell find rtl model tb tests/cases -type f -not -path '*/__pycache__/*' -not -name '*.pyc' | LC_ALL=C sort) \
  tests/test_model.py

FIX_RTL_FILES   = $(addprefix $(FIX_SRC)/,$(filter rtl/%,$(RTL_FILES)))
FIX_DESIGN_JSON = $(FIX_DIR)/design.json
FIX_SIGNOFF     = signoff/$(FIX_DESIGN).toml

.PHONY: fix-sources fix-synth fix-function fix-early fix-gating fix-bench-faults
fix-sources: $(FIX_STAMPS)/sources.done $(FIX_DESIGN_JSON)

# The Makefile has these folders already where make runs in the fix level's folder, as for its synthesis
ifneq ($(abspath $(RESULTS_DIR)),$(abspath $(FIX_DIR)))
$(FIX_STAMPS) $(FIX_LOGS):
	@if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; fi
	@mkdir -p $@
endif

$(FIX_STAMPS)/sources.in: FORCE | $(FIX_STAMPS)
	@$(STAMP) $@ $(FIX_COPIED) $(FIX_PATCHES) eco/fix/fix.mk

# A patch applies exactly (no fuzz) to a fresh copy, or the copy fails. A model patch that changes the model or
# the case generator has the copy's cases written again by the patched generator, as CI does for tests/cases.
$(FIX_STAMPS)/sources.done: $(FIX_STAMPS)/sources.in | $(FIX_LOGS)
	@for patch in $(FIX_PATCHES); do \
	  if [ ! -s $$patch ]; then echo "fix-sources: $$patch is empty"; exit 1; fi; \
	done
	@for patch in $(FIX_MODEL_PATCH) $(FIX_BENCH_PATCH); do \
	  if [ ! -e $$patch ]; then echo "fix-sources: no $$patch yet, the copy goes without it"; fi; \
	done
	rm -rf $(FIX_SRC) $@
	mkdir -p $(FIX_SRC)
	@echo "cp --parents rtl model tb tests/cases tests/test_model.py $(FIX_SRC)"
	@cp --parents $(FIX_COPIED) $(FIX_SRC)
	@for patch in $(FIX_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FIX_SRC) -i $(CURDIR)/$$patch \
	    > $(FIX_LOGS)/$$(basename $$patch).log 2>&1 \
	    || { cat $(FIX_LOGS)/$$(basename $$patch).log; echo "fix-sources: $$patch does not apply"; exit 1; }; \
	done
	@if [ -e $(FIX_MODEL_PATCH) ] && grep -qE '^\+\+\+ b/(model/|tests/cases/generate\.py)' $(FIX_MODEL_PATCH); then \
	  echo "$(PYTHON) $(FIX_SRC)/tests/cases/generate.py"; \
	  $(PYTHON) $(FIX_SRC)/tests/cases/generate.py > $(FIX_LOGS)/generate.log 2>&1 \
	    || { tail -n 20 $(FIX_LOGS)/generate.log; exit 1; }; \
	fi
	touch $@

# The locked bench's runs and the directed runs of bench_runs.txt, which must be there once the bench patch is
$(FIX_STAMPS)/design.in: FORCE | $(FIX_STAMPS)
	@$(STAMP) $@ design.json eco/fix/design_json.py $(wildcard $(FIX_BENCH_RUNS)) \
	  --text "bench patch: $(wildcard $(FIX_BENCH_PATCH)) | $(ECO_FUNC_SDC)"

$(FIX_DESIGN_JSON): $(FIX_STAMPS)/design.in $(FIX_STAMPS)/sources.done
	$(PYTHON) eco/fix/design_json.py design.json --source $(FIX_SRC) --runs $(FIX_BENCH_RUNS) \
	  $(if $(wildcard $(FIX_BENCH_PATCH)),--bench-patched) --flow-sdc $(ECO_FUNC_SDC) --out $@

# The reference netlist for equivalence, built by the base's synthesis step with the patched RTL
fix-synth: $(FIX_STAMPS)/sources.done
	$(MAKE) --no-print-directory synth RESULTS_DIR=$(FIX_DIR) RTL_FILES="$(FIX_RTL_FILES)"

# Patched bench on the patched RTL, and the constraints on the patched synthesis
FIX_FUNCTION_DIR = build/signoff_fix_function
FIX_EARLY_DIR    = build/signoff_fix_early

fix-function: fix-sources | $(FIX_LOGS)
	signoff run $(FIX_SIGNOFF) --only lock,design,bench --out $(FIX_FUNCTION_DIR) > $(FIX_LOGS)/function.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |^ +(fail|error|note)|^SIGNOFF" $(FIX_LOGS)/function.log; exit $$status

# The base's RTL-only runs of make bench-faults, with the patched bench on the patched RTL
fix-bench-faults: fix-sources
	SRC=$(FIX_SRC) OUT=$(FIX_DIR)/bench_faults bash tests/bench_faults.sh

fix-early: fix-sources fix-synth | $(FIX_LOGS)
	signoff run $(FIX_SIGNOFF) --early $(FIX_DIR)/1_synth.v --out $(FIX_EARLY_DIR) > $(FIX_LOGS)/early.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |^ +(fail|error|note)|^SIGNOFF" $(FIX_LOGS)/early.log; exit $$status

# Clock gating checks and SRAM clock edges on the patched RTL with the patched bench. FIX_GATING_RTL can point at
# another copy of the patched RTL, to see a planted fault fail. Both steps run, and either one fails the target.
FIX_GATING_DIR  = $(FIX_DIR)/gating
FIX_GATING_RTL  =
FIX_GATING_JOBS = 4

fix-gating: fix-sources
	@status=0; \
	echo "gating checks on $(or $(FIX_GATING_RTL),$(FIX_SRC)/rtl)"; \
	OUT=$(FIX_GATING_DIR)/checks DESIGN_JSON=$(FIX_DESIGN_JSON) RTL=$(FIX_GATING_RTL) JOBS=$(FIX_GATING_JOBS) \
	  bash tests/gating/run.sh || status=1; \
	echo "SRAM clock edges on $(or $(FIX_GATING_RTL),$(FIX_SRC)/rtl)"; \
	$(PYTHON) tests/power/sram_edges.py --design $(FIX_DESIGN_JSON) $(if $(FIX_GATING_RTL),--rtl $(FIX_GATING_RTL)) \
	  --jobs $(FIX_GATING_JOBS) --out $(FIX_GATING_DIR)/sram_edges --gated || status=1; \
	exit $$status
