# The project's own checks of a layout, for the targets that the sign-off command does not measure.
# `make checks` runs them all on the final layout; CHECKS_STAGE=4_cts (or 3_place) runs them on an earlier one.

CHECKS_STAGE       ?= 6_final
CHECKS_DIR         ?= build/checks
CHECKS_DEF         ?= $(RESULTS_DIR)/$(CHECKS_STAGE).def
CHECKS_NETLIST     ?= $(CHECKS_DIR)/$(CHECKS_STAGE).v
CHECKS_SCAN_REPORT ?= $(REPORTS_DIR)/scan_chains.rpt
CHECKS_FUNC_SDC    ?= constraints/$(DESIGN)_func.sdc
CHECKS_SHIFT_SDC   ?= constraints/$(DESIGN)_shift.sdc
CHECKS_STA_RUN     ?= openroad -no_init -exit -threads 1
CHECKS_PYTHON      ?= $(or $(PYTHON),python3)

# Bars from the specification
UTILIZATION_TARGET    = 53
UTILIZATION_TOLERANCE = 1
PLANNED_CELLS         = 48000
SLVT_MAX_PERCENT      = 25
HOLD_BUFFER_MAX_PERCENT = 10
CLOCK_MAX_INSERTION   = 350
CLOCK_MAX_SKEW        = 80
CLOCK_MAX_TRANSITION  = 60
ECO_HOLD_MARGIN       = 5
ECO_SLEW_WINDOW       = 80 100
ECO_BUDGET_PERCENT    = 4

# Hold repair names its buffers so; the final layout has been through it
HOLD_BUFFER_PATTERN   = hold[0-9]+
HOLD_BUFFER_REQUIRE   = $(if $(filter 6_final 5_%,$(CHECKS_STAGE)),--require)

# Spare clusters: reach at the stepping's data transition limit from a spare whose input switches at half of it,
# the fix's gate count by kind and area, and the fix's logic in each area, as registers with their D cones,
# bounded by the fan-out of the source registers where they are given
SPARE_MAX_TRANSITION   = 80
SPARE_INPUT_TRANSITION = 40
SPARE_CHANGE_COUNT    ?= eco/fix/change_count.tsv
# On the fix's layout, the spares that its report names may be wired
SPARE_MAP_USED        ?=
SPARE_MAP_ARGS = --change-count $(SPARE_CHANGE_COUNT) \
  --max-transition $(SPARE_MAX_TRANSITION) --input-transition $(SPARE_INPUT_TRANSITION) \
  --logic ring 'u_ring_node\.((working|committed)\[([7-9]|10)\]|ring_out_data\[0\]).*' \
  --logic overlap 'u_desc_engine\.(keep|overlap|range_valid)\[.*' 'u_cfg_link\.cfg\[([5-9]|10)\].*'

CHECKS = utilization slvt_share hold_buffers clock_tree clock_slew eco_population scan_shift spare_map
CHECK_LOG = $(CHECKS_DIR)/$(CHECKS_STAGE)_$(1).log
# Runs one check into its log and prints the summary line, keeping the check's exit status
RUN_CHECK = mkdir -p $(CHECKS_DIR) && export STA_RUN="$(CHECKS_STA_RUN)"; \
  $(CHECKS_PYTHON) checks/$(1).py $(2) > $(call CHECK_LOG,$(1)) 2>&1; status=$$?; \
  tail -n 1 $(call CHECK_LOG,$(1)); exit $$status

.PHONY: checks $(addprefix check-,$(CHECKS)) checks-faults hold-classes power-groups spare-map

# Every check runs, and the target fails if any of them did. The hold buffers by class are a report.
checks:
	@status=0; for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check CHECKS_STAGE=$(CHECKS_STAGE) || status=1; \
	done; \
	$(MAKE) --no-print-directory hold-classes CHECKS_STAGE=$(CHECKS_STAGE) || status=1; exit $$status

hold-classes:
	@mkdir -p $(CHECKS_DIR) && LAYOUT_DEF=$(CHECKS_DEF) HOLD_CLASS_REPORT=$(CHECKS_DIR)/$(CHECKS_STAGE)_hold_classes.rpt \
	  HOLD_CLASS_INSTANCES=$(CHECKS_DIR)/$(CHECKS_STAGE)_hold_classes.tsv \
	  $(CHECKS_STA_RUN) checks/hold_classes.tcl > $(CHECKS_DIR)/$(CHECKS_STAGE)_hold_classes.log 2>&1 \
	  || { tail -n 5 $(CHECKS_DIR)/$(CHECKS_STAGE)_hold_classes.log; echo "FAIL hold buffers by class: no report"; exit 1; }
	@grep -E "^total" $(CHECKS_DIR)/$(CHECKS_STAGE)_hold_classes.rpt | sed 's/^/hold buffers by class, /'

check-utilization:
	@$(call RUN_CHECK,utilization,--def $(CHECKS_DEF) --target $(UTILIZATION_TARGET) \
	  --tolerance $(UTILIZATION_TOLERANCE) --planned-cells $(PLANNED_CELLS))

check-slvt_share:
	@$(call RUN_CHECK,slvt_share,--def $(CHECKS_DEF) --max-percent $(SLVT_MAX_PERCENT))

check-hold_buffers:
	@$(call RUN_CHECK,hold_buffers,--def $(CHECKS_DEF) --max-percent $(HOLD_BUFFER_MAX_PERCENT) \
	  --pattern '$(HOLD_BUFFER_PATTERN)' $(HOLD_BUFFER_REQUIRE))

check-clock_tree:
	@$(call RUN_CHECK,clock_tree,--def $(CHECKS_DEF) --sdc $(CHECKS_FUNC_SDC) \
	  --out $(CHECKS_DIR)/$(CHECKS_STAGE)_clock_tree --max-insertion $(CLOCK_MAX_INSERTION) --max-skew $(CLOCK_MAX_SKEW))

check-clock_slew:
	@$(call RUN_CHECK,clock_slew,--def $(CHECKS_DEF) --sdc $(CHECKS_FUNC_SDC) \
	  --out $(CHECKS_DIR)/$(CHECKS_STAGE)_clock_slew --max-transition $(CLOCK_MAX_TRANSITION))

check-eco_population:
	@$(call RUN_CHECK,eco_population,--def $(CHECKS_DEF) --func-sdc $(CHECKS_FUNC_SDC) \
	  --shift-sdc $(CHECKS_SHIFT_SDC) --out $(CHECKS_DIR)/$(CHECKS_STAGE)_eco_population \
	  --hold-margin $(ECO_HOLD_MARGIN) --slew-window $(ECO_SLEW_WINDOW) --budget-percent $(ECO_BUDGET_PERCENT))

check-scan_shift:
	@[ $(CHECKS_NETLIST) -nt $(CHECKS_DEF) ] || $(call WRITE_NETLIST,$(CHECKS_DEF),$(CHECKS_NETLIST))
	@$(call RUN_CHECK,scan_shift,--netlist $(CHECKS_NETLIST) --chains $(CHECKS_SCAN_REPORT) \
	  --out $(CHECKS_DIR)/$(CHECKS_STAGE)_scan_shift)

check-spare_map:
	@$(call RUN_CHECK,spare_map,--def $(CHECKS_DEF) $(SPARE_MAP_ARGS) $(if $(SPARE_MAP_USED),--used $(SPARE_MAP_USED)) \
	  --out $(CHECKS_DIR)/$(CHECKS_STAGE)_spare_map)

spare-map: check-spare_map

# The netlist of the checked layout itself, written again whenever the layout is newer
WRITE_NETLIST = { mkdir -p $(CHECKS_DIR) && CHECK_DEF=$(1) CHECK_OUT=$(2) \
  CHECK_LEF_FILES="$$($(CHECKS_PYTHON) -c 'import sys; sys.path.insert(0, "checks"); import layout_views; print(*layout_views.lef_files())')" \
  $(CHECKS_STA_RUN) checks/write_netlist.tcl > $(2:.v=_netlist.log) 2>&1 || \
  { tail -n 5 $(2:.v=_netlist.log); echo "FAIL scan shift: no netlist written from $(1)"; exit 1; }; }

# Each check on a copy of the layout with a planted fault, which it must fail
checks-faults:
	@[ $(CHECKS_NETLIST) -nt $(CHECKS_DEF) ] || $(call WRITE_NETLIST,$(CHECKS_DEF),$(CHECKS_NETLIST))
	$(CHECKS_PYTHON) tests/check_faults.py --def $(CHECKS_DEF) --netlist $(CHECKS_NETLIST) \
	  --chains $(CHECKS_SCAN_REPORT) --func-sdc $(CHECKS_FUNC_SDC) --shift-sdc $(CHECKS_SHIFT_SDC) \
	  --spare-map "$(SPARE_MAP_ARGS)" --out $(CHECKS_DIR)/faults

# Workload power by group from a sign-off run's folder, build/signoff_eco for the ECO level
POWER_REPORT ?= build/signoff_full

# HOLD_CLASSES, the hold buffers' classes that make checks wrote for the same layout, splits their power by class
HOLD_CLASSES ?=

power-groups:
	@$(CHECKS_PYTHON) checks/power_groups.py --tsv $(POWER_REPORT)/power/instances.tsv --report $(POWER_REPORT)/report.json \
	  $(if $(HOLD_CLASSES),--hold-classes $(HOLD_CLASSES))

# Repair cells by the step that added them, with the driver, fanout and wire of the net that each serves.
# REPAIR_SLEW and REPAIR_SLACK name driver tables of the stages ahead of the repairs, written by
# repair-stage-timing from a stage's database (STAGE_DB, placement estimate unless STAGE_SPEF is given).
# REPAIR_PLACED, the same build's placed DEF, dates each repair cell to placement or later.
REPAIR_DEF    ?= $(or $(DEF),$(RESULTS_DIR)/6_final.def)
REPAIR_OUT    ?= $(CHECKS_DIR)/repair_classes
REPAIR_SLEW   ?=
REPAIR_SLACK  ?=
REPAIR_PLACED ?=
STAGE_TIMING ?= $(CHECKS_DIR)/stage_timing

.PHONY: repair-classes repair-stage-timing
repair-classes:
	@mkdir -p $(dir $(REPAIR_OUT)) && $(CHECKS_PYTHON) checks/repair_classes.py --def $(REPAIR_DEF) --lef $(FLOW_LEF_FILES) \
	  $(if $(REPAIR_SLEW),--asking-slew $(REPAIR_SLEW)) $(if $(REPAIR_SLACK),--asking-slack $(REPAIR_SLACK)) \
	  $(if $(REPAIR_PLACED),--placed-def $(REPAIR_PLACED)) --out $(REPAIR_OUT) > $(REPAIR_OUT).log 2>&1; \
	  status=$$?; grep -v "^PASS" $(REPAIR_OUT).log | head -n 16; tail -n 1 $(REPAIR_OUT).log; exit $$status

repair-stage-timing:
	@[ -f "$(STAGE_DB)" ] || { echo "FAIL stage timing: no database STAGE_DB=$(STAGE_DB)"; exit 1; }
	@mkdir -p $(dir $(STAGE_TIMING)) && STAGE_DB=$(STAGE_DB) STAGE_TIMING=$(STAGE_TIMING) \
	  $(if $(STAGE_SPEF),STAGE_SPEF=$(STAGE_SPEF) STAGE_CLOCKS_BUILT=1) \
	  $(PNR_RUN) checks/repair_classes.tcl > $(STAGE_TIMING).log 2>&1 \
	  || { tail -n 20 $(STAGE_TIMING).log; echo "FAIL stage timing: no tables from $(STAGE_DB)"; exit 1; }
	@grep -E "^(wns|tns)" $(STAGE_TIMING).log

# The diagnostic build behind the repair attribution
include flow/diagnostic.mk
