# Floorplan, power grid, scan and placement of udine_ulgb
#
# The place-and-route and picture programs come from the tool settings that the
# Makefile includes ahead of this file; the open tools stand in where they are unset.

DESIGN        ?= udine_ulgb
RESULTS_DIR   ?= build/$(DESIGN)
REPORTS_DIR   ?= $(RESULTS_DIR)/reports
LOGS_DIR      ?= $(RESULTS_DIR)/logs
SYNTH_NETLIST ?= $(RESULTS_DIR)/1_synth.v
FLOW_SDC      ?= constraints/$(DESIGN).sdc
FLOW_MODE     ?= func
FLOW_THREADS  ?= 8
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
PYTHON        ?= python3
PNR_RUN       ?= openroad -no_init -exit -threads $(FLOW_THREADS)
IMAGE_RUN     ?= openroad -no_init -exit -threads $(FLOW_THREADS)

PLACED_NETLIST = $(RESULTS_DIR)/3_place.v
PLACED_DEF     = $(RESULTS_DIR)/3_place.def

# Libraries, slow corner for every placement step
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
FLOW_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                 $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
FLOW_LIB_FILES = $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                 $(ASAP7_LIB_DIR)/fakeram_256x128.lib \
                 $(ASAP7_LIB_DIR)/fakeram7_128x64.lib
# The fast corner has a second, later RVT file of simple cells, which the slow corner lacks
FLOW_FAST_LIB_FILES = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))) \
                 $(ASAP7_LIB_DIR)/fakeram_256x128.lib \
                 $(ASAP7_LIB_DIR)/fakeram7_128x64.lib
# RVT stays for hold buffers; layout sizes no fractional cell and adds no flop without a scan twin. Hold
# repair alone frees HOLD_BUFFER_CELLS, the kit's HB hold cells among them: although fractional, they give up
# to twice the delay per area of BUFx2, and they stand beside the end that they delay.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQx4* ICG* DHL* DLL*

# Floorplan
CORE_UTILIZATION     = 53
CORE_ASPECT          = 1.6
CORE_MARGIN          = 2.16
# Outline frozen at RTL freeze: the first full pass's routed cells, taps and macros fill this core to 52.9%
# (runs/l03_routed.rst), within one snap of 8 sites or 8 rows of the 53% target. Empty values size a trial
# outline from the synthesized netlist instead.
CORE_WIDTH           = 313.2
CORE_HEIGHT          = 196.56
SCAN_AREA_PER_FLOP   = 0.073
SRAM_HOLD_BUFFERS    = 2
HOLD_BUFFER_CELL     = BUFx2_ASAP7_75t_R
# Timing repair in placement grew the first full netlist's cells by a quarter
# of the synthesized area, and the tree adds a few percent more.
TREE_REPAIR_GROWTH   = 0.28
BANK_CHANNEL         = 12.0
PAIR_GAP             = 3.024
EAST_STRIP           = 14.0
DESC_CHANNEL         = 12.0
MACRO_HALO           = 1.08
TAP_CELL             = TAPCELL_ASAP7_75t_L
TAP_DISTANCE         = 25
ROW_MIN_WIDTH        = 2.0
PIN_LAYERS_VERTICAL_EDGES   = M4 M6
PIN_LAYERS_HORIZONTAL_EDGES = M5 M7
SIGNAL_LAYERS        = M2-M7

# Scan
SCAN_CHAINS_CLK      = 8
SCAN_CHAINS_RING_CLK = 1
SCAN_EXCLUDE         = u_core_reset_sync u_ring_reset_sync

# Spare clusters: grid pitch in um over the west region and the middle channel, clusters along each pair
# channel, pitch along the east strip, and a denser patch as a box in um with its pitch. The fix revision
# changes the ring node's configuration registers and the descriptor engine's overlap resolution, which release
# 1.2 and the trial placements with spares put between x 33 and 84 um and y 153 and 172 um. The patch covers
# that ground with some reach to spare, since the clusters are fixed before the placer decides.
SPARE_PITCH            = 27
SPARE_CHANNEL_CLUSTERS = 4
SPARE_STRIP_PITCH      = 25
SPARE_PATCH            = 22 146 96 184
SPARE_PATCH_PITCH      = 11

# Placement
PLACE_DENSITY        = 0.62
# Signal wire per um for estimates before global routing, in kOhm and fF
SIGNAL_WIRE_RES      = 0.0183
SIGNAL_WIRE_CAP      = 0.171

export DESIGN RESULTS_DIR REPORTS_DIR SYNTH_NETLIST FLOW_SDC FLOW_MODE FLOW_THREADS PLATFORM_DIR PYTHON
export FLOW_LEF_FILES FLOW_LIB_FILES FLOW_FAST_LIB_FILES FLOW_DONT_USE
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_WIDTH CORE_HEIGHT SCAN_AREA_PER_FLOP SRAM_HOLD_BUFFERS HOLD_BUFFER_CELL
export TREE_REPAIR_GROWTH BANK_CHANNEL PAIR_GAP EAST_STRIP DESC_CHANNEL MACRO_HALO TAP_CELL TAP_DISTANCE
export ROW_MIN_WIDTH PIN_LAYERS_VERTICAL_EDGES PIN_LAYERS_HORIZONTAL_EDGES SIGNAL_LAYERS
export SCAN_CHAINS_CLK SCAN_CHAINS_RING_CLK SCAN_EXCLUDE PLACE_DENSITY
export SPARE_PITCH SPARE_CHANNEL_CLUSTERS SPARE_STRIP_PITCH SPARE_PATCH SPARE_PATCH_PITCH SIGNAL_WIRE_RES SIGNAL_WIRE_CAP
export FLOW_DIR := $(CURDIR)/flow
export PYTHONDONTWRITEBYTECODE = 1

# A stage is redone when the content of its inputs changes, not their dates: each stage's input files, the
# settings and the layout program's version are hashed into a stamp, which is rewritten only when that changes.
STAMP_DIR    ?= $(RESULTS_DIR)/stamps
STAMP        ?= $(PYTHON) flow/hash/stamp.py
FLOW_SETTING_NAMES = FLOW_LEF_FILES FLOW_LIB_FILES FLOW_FAST_LIB_FILES FLOW_DONT_USE CORE_UTILIZATION CORE_ASPECT \
  CORE_MARGIN CORE_WIDTH CORE_HEIGHT SCAN_AREA_PER_FLOP SRAM_HOLD_BUFFERS HOLD_BUFFER_CELL TREE_REPAIR_GROWTH \
  BANK_CHANNEL PAIR_GAP EAST_STRIP DESC_CHANNEL MACRO_HALO TAP_CELL TAP_DISTANCE ROW_MIN_WIDTH \
  PIN_LAYERS_VERTICAL_EDGES PIN_LAYERS_HORIZONTAL_EDGES SIGNAL_LAYERS SCAN_CHAINS_CLK SCAN_CHAINS_RING_CLK \
  SCAN_EXCLUDE SPARE_PITCH SPARE_CHANNEL_CLUSTERS SPARE_STRIP_PITCH SPARE_PATCH SPARE_PATCH_PITCH \
  PLACE_DENSITY SIGNAL_WIRE_RES SIGNAL_WIRE_CAP CTS_MAX_SLEW CTS_MAX_SKEW SLEW_MARGIN SETUP_MARGIN ROUTE_SETUP_MARGIN HOLD_MARGIN \
  HOLD_UNCERTAINTY SRAM_HOLD_UNCERTAINTY PORT_HOLD_MARGIN HOLD_BUFFER_CELLS ECO_MAX_SLEW ROUTING_ADJUSTMENT \
  CHANNEL_MOUTH_ADJUSTMENT CHANNEL_MOUTH_HEIGHT CHANNEL_MOUTH_OVERLAP CHANNEL_MOUTH_DENSITY TRUNK_ROW_ADJUSTMENT FILL_CELLS \
  FLOW_THREADS FLOW_SDC SHIFT_SDC PNR_VERSION EXTRACT_RUN EXTRACT_VERSION
define stage_inputs
$(STAMP_DIR)/$(1).in: $(2) FORCE
	@mkdir -p $(STAMP_DIR)
	@$(STAMP) $$@ $(2) --text "$$(foreach name,$(FLOW_SETTING_NAMES),$$(name)=$$($$(name)))"
endef

FLOORPLAN_PLAN = flow/floorplan_plan.py flow/def_reader.py flow/macro_place.py flow/pin_place.py
FLOW_SCRIPTS = flow/flow.mk flow/load.tcl $(PNR_HOOKS) $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc)
STAGE = mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR) && \
        $(PNR_RUN) $(1) > $(LOGS_DIR)/$(basename $(notdir $(2))).log 2>&1 || \
        { tail -n 30 $(LOGS_DIR)/$(basename $(notdir $(2))).log; exit 1; }

.PHONY: floorplan place place-image floorplan-check clean-place
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb floorplan-check

$(eval $(call stage_inputs,2_1_floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOORPLAN_PLAN) $(FLOW_SCRIPTS)))
$(RESULTS_DIR)/2_1_floorplan.odb: $(STAMP_DIR)/2_1_floorplan.in
	$(call STAGE,flow/floorplan.tcl,$@)

$(eval $(call stage_inputs,2_2_power_grid,$(RESULTS_DIR)/2_1_floorplan.odb flow/power_grid.tcl $(FLOW_SCRIPTS)))
$(RESULTS_DIR)/2_2_power_grid.odb: $(STAMP_DIR)/2_2_power_grid.in
	$(call STAGE,flow/power_grid.tcl,$@)

$(eval $(call stage_inputs,2_floorplan,$(RESULTS_DIR)/2_2_power_grid.odb flow/scan_swap.tcl $(FLOW_SCRIPTS)))
$(RESULTS_DIR)/2_floorplan.odb: $(STAMP_DIR)/2_floorplan.in
	$(call STAGE,flow/scan_swap.tcl,$@)

# Spare clusters, fixed before the cells are placed
SPARE_PLAN = flow/spare_plan.py flow/floorplan_plan.py flow/def_reader.py
$(eval $(call stage_inputs,2_4_spares,$(RESULTS_DIR)/2_floorplan.odb flow/spares.tcl $(SPARE_PLAN) $(FLOW_SCRIPTS)))
$(RESULTS_DIR)/2_4_spares.odb: $(STAMP_DIR)/2_4_spares.in
	$(call STAGE,flow/spares.tcl,$@)

$(eval $(call stage_inputs,3_1_place_initial,$(RESULTS_DIR)/2_4_spares.odb flow/place_initial.tcl $(FLOW_SCRIPTS)))
$(RESULTS_DIR)/3_1_place_initial.odb: $(STAMP_DIR)/3_1_place_initial.in
	$(call STAGE,flow/place_initial.tcl,$@)

$(eval $(call stage_inputs,3_2_scan_stitch,$(RESULTS_DIR)/3_1_place_initial.odb flow/scan_stitch.tcl $(FLOW_SCRIPTS)))
$(RESULTS_DIR)/3_2_scan_stitch.odb: $(STAMP_DIR)/3_2_scan_stitch.in
	$(call STAGE,flow/scan_stitch.tcl,$@)

$(eval $(call stage_inputs,3_3_place_global,$(RESULTS_DIR)/3_2_scan_stitch.odb flow/place_global.tcl $(FLOW_SCRIPTS)))
$(RESULTS_DIR)/3_3_place_global.odb: $(STAMP_DIR)/3_3_place_global.in
	$(call STAGE,flow/place_global.tcl,$@)

$(eval $(call stage_inputs,3_place,$(RESULTS_DIR)/3_3_place_global.odb flow/place_detail.tcl $(FLOW_SCRIPTS)))
$(RESULTS_DIR)/3_place.odb $(PLACED_DEF) $(PLACED_NETLIST) &: $(STAMP_DIR)/3_place.in
	$(call STAGE,flow/place_detail.tcl,$(RESULTS_DIR)/3_place.odb)

# Clock tree
# Slew and skew are the tree builder's aims, in ps, below the 60 ps limit on
# clock pins and the 80 ps skew target
CTS_MAX_SLEW     = 45
CTS_MAX_SKEW     = 50

# Repair after the tree and on global routes: slew margin in percent of the
# limit, setup and hold margins and uncertainties in ps
SLEW_MARGIN           = 20
SETUP_MARGIN          = 10
ROUTE_SETUP_MARGIN    = 20
HOLD_MARGIN           = 2
HOLD_UNCERTAINTY      = 5
SRAM_HOLD_UNCERTAINTY = 10
PORT_HOLD_MARGIN      = 15
HOLD_BUFFER_CELLS     = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
ECO_MAX_SLEW          = 80

# Routing
ROUTING_ADJUSTMENT = 0.25
# Mouths of the southern pair channels: M6 share held back from the global router, height and reach over the
# banks in um, and the placement density in percent
CHANNEL_MOUTH_ADJUSTMENT = 0.6
CHANNEL_MOUTH_HEIGHT     = 20
CHANNEL_MOUTH_OVERLAP    = 6
CHANNEL_MOUTH_DENSITY    = 40
# M6 share held back from the global router in each clock trunk's row
TRUNK_ROW_ADJUSTMENT     = 0.5
# Filler of each flavour, since a gap next to an SLVT or RVT cell takes its implant
FILL_CELLS         = $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                       DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
GDS_FILES          = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP_TECH     = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_PYTHON        ?= $(or $(PYTHON_EXE),python3)

export CTS_MAX_SLEW CTS_MAX_SKEW SLEW_MARGIN SETUP_MARGIN ROUTE_SETUP_MARGIN HOLD_MARGIN HOLD_UNCERTAINTY
export SRAM_HOLD_UNCERTAINTY PORT_HOLD_MARGIN HOLD_BUFFER_CELLS ECO_MAX_SLEW ROUTING_ADJUSTMENT FILL_CELLS
export CHANNEL_MOUTH_ADJUSTMENT CHANNEL_MOUTH_HEIGHT CHANNEL_MOUTH_OVERLAP CHANNEL_MOUTH_DENSITY TRUNK_ROW_ADJUSTMENT

# The last slew check of the routed base reads OpenROAD's extraction with the cuts' resistances, as sign-off does
# (eco/eco_extract.tcl), since the router's own extractor gives vias none
EXTRACT_RUN     ?= openroad -no_init -exit -threads $(FLOW_THREADS)
EXTRACT_VERSION := $(shell openroad -version 2>/dev/null)
export EXTRACT_RUN

REPAIR_SCRIPTS = flow/repair.tcl flow/timing_report.tcl eco/eco_extract.tcl
FINAL_DEF      = $(RESULTS_DIR)/6_final.def
FINAL_GDS      = $(RESULTS_DIR)/6_final.gds

.PHONY: cts route final gds signoff final-image
cts: $(RESULTS_DIR)/4_cts.odb
route: $(RESULTS_DIR)/5_4_fill.odb
final: $(FINAL_DEF)
gds: $(FINAL_GDS) final-image

$(eval $(call stage_inputs,4_1_cts,$(RESULTS_DIR)/3_place.odb flow/cts.tcl $(FLOW_SCRIPTS)))
$(RESULTS_DIR)/4_1_cts.odb: $(STAMP_DIR)/4_1_cts.in
	$(call STAGE,flow/cts.tcl,$@)

$(eval $(call stage_inputs,4_2_repair,$(RESULTS_DIR)/4_1_cts.odb flow/cts_repair.tcl $(REPAIR_SCRIPTS) $(FLOW_SCRIPTS)))
$(RESULTS_DIR)/4_2_repair.odb: $(STAMP_DIR)/4_2_repair.in
	$(call STAGE,flow/cts_repair.tcl,$@)

# Hold of the shift paths, timed with the shift constraints
SHIFT_SDC ?= constraints/$(DESIGN)_shift.sdc
$(eval $(call stage_inputs,4_cts,$(RESULTS_DIR)/4_2_repair.odb flow/shift_hold.tcl $(REPAIR_SCRIPTS) $(FLOW_SCRIPTS)))
$(RESULTS_DIR)/4_cts.odb: $(STAMP_DIR)/4_cts.in
	export FLOW_SDC=$(SHIFT_SDC) && $(call STAGE,flow/shift_hold.tcl,$@)

$(eval $(call stage_inputs,5_1_grt,$(RESULTS_DIR)/4_cts.odb flow/global_route.tcl $(REPAIR_SCRIPTS) $(FLOW_SCRIPTS)))
$(RESULTS_DIR)/5_1_grt.odb: $(STAMP_DIR)/5_1_grt.in
	$(call STAGE,flow/global_route.tcl,$@)

$(eval $(call stage_inputs,5_2_route,$(RESULTS_DIR)/5_1_grt.odb flow/detail_route.tcl $(FLOW_SCRIPTS)))
$(RESULTS_DIR)/5_2_route.odb: $(STAMP_DIR)/5_2_route.in
	$(call STAGE,flow/detail_route.tcl,$@)

$(eval $(call stage_inputs,5_3_route_repair,$(RESULTS_DIR)/5_2_route.odb flow/route_repair.tcl $(REPAIR_SCRIPTS) $(FLOW_SCRIPTS)))
$(RESULTS_DIR)/5_3_route_repair.odb: $(STAMP_DIR)/5_3_route_repair.in
	$(call STAGE,flow/route_repair.tcl,$@)

# Shift hold again on the routed wires, with the shift constraints
$(eval $(call stage_inputs,5_3_shift_hold,$(RESULTS_DIR)/5_3_route_repair.odb flow/route_shift_hold.tcl $(REPAIR_SCRIPTS) $(FLOW_SCRIPTS)))
$(RESULTS_DIR)/5_3_shift_hold.odb: $(STAMP_DIR)/5_3_shift_hold.in
	export FLOW_SDC=$(SHIFT_SDC) && $(call STAGE,flow/route_shift_hold.tcl,$@)

$(eval $(call stage_inputs,5_4_fill,$(RESULTS_DIR)/5_3_shift_hold.odb flow/fill.tcl $(FLOW_SCRIPTS)))
$(RESULTS_DIR)/5_4_fill.odb: $(STAMP_DIR)/5_4_fill.in
	$(call STAGE,flow/fill.tcl,$@)

# The ECO and fix revisions' folders take their final layouts, GDS and pictures from eco/ alone, also where make runs
# with RESULTS_DIR set to one of them, as the checks of make signoff-eco and signoff-fix do
ifeq ($(filter $(abspath $(RESULTS_DIR)),$(abspath $(ECO_DIR) $(FIX_DIR))),)
$(eval $(call stage_inputs,6_final,$(RESULTS_DIR)/5_4_fill.odb flow/final.tcl flow/timing_report.tcl $(FLOW_SCRIPTS)))
$(RESULTS_DIR)/6_final.odb $(FINAL_DEF) $(RESULTS_DIR)/6_final.v &: $(STAMP_DIR)/6_final.in
	$(call STAGE,flow/final.tcl,$(RESULTS_DIR)/6_final.odb)

# Cells from the kit's GDS as instances; the SRAMs have none and stay black boxes
$(FINAL_GDS): $(FINAL_DEF) flow/gds_merge.py
	$(GDS_PYTHON) flow/gds_merge.py --def $(FINAL_DEF) --tech $(LAYER_MAP_TECH) --lef $(FLOW_LEF_FILES) \
	  --gds $(GDS_FILES) --black-box 'fakeram.*' --out $@ > $(LOGS_DIR)/6_gds.log 2>&1 || { tail -n 20 $(LOGS_DIR)/6_gds.log; exit 1; }

$(RESULTS_DIR)/6_final.png: $(FINAL_DEF) flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) LAYOUT_IMAGE=$@ $(IMAGE_RUN) flow/layout_image.tcl > $(LOGS_DIR)/6_final_image.log 2>&1
$(RESULTS_DIR)/6_final_small.png: $(RESULTS_DIR)/6_final.png
	convert $< -filter Box -resize 800x -colors 64 $@
endif

final-image: $(RESULTS_DIR)/6_final_small.png

# The final layout's cells, with a frame round each spare cluster
.PHONY: spare-image
spare-image: $(RESULTS_DIR)/6_final_spares_small.png
$(RESULTS_DIR)/6_final_spares.png: $(FINAL_DEF) flow/layout_image.tcl flow/spare_marks.py flow/spare_plan.py
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) LAYOUT_IMAGE=$(RESULTS_DIR)/6_final_cells.png LAYOUT_CELLS=1 \
	  $(IMAGE_RUN) flow/layout_image.tcl > $(LOGS_DIR)/6_final_spares_image.log 2>&1
	$(PYTHON) flow/spare_marks.py --def $(FINAL_DEF) --image $(RESULTS_DIR)/6_final_cells.png --out $@
$(RESULTS_DIR)/6_final_spares_small.png: $(RESULTS_DIR)/6_final_spares.png
	convert $< -filter Box -resize 1200x -colors 64 $@

# Every stage from the netlist up, then the full sign-off run. Other levels built ahead of it leave their
# status in SIGNOFF_LEVEL_STATUS, and their misses fail the target too.
# SIGNOFF_FLAGS=--record makes a run write its figures into runs/signoff.csv, for the commit that follows.
SIGNOFF_FLAGS ?=
signoff: $(FINAL_GDS) final-image
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out build/signoff_full > $(LOGS_DIR)/signoff.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|ERROR|N/A) |^SIGNOFF" $(LOGS_DIR)/signoff.log; \
	  $(MAKE) checks || status=1; \
	  for file in $(SIGNOFF_LEVEL_STATUS); do [ "$$(cat $$file 2>/dev/null)" = 0 ] || status=1; done; \
	  grep -h "^SIGNOFF" $(SIGNOFF_LEVEL_STATUS:.status=.log) $(LOGS_DIR)/signoff.log 2>/dev/null; exit $$status

floorplan-check: $(PLACED_DEF) checks/floorplan_check.py $(FLOORPLAN_PLAN)
	$(PYTHON) checks/floorplan_check.py --def $(PLACED_DEF) --scan-report $(REPORTS_DIR)/scan_chains.rpt

# The full picture, and a small copy for documents
place-image: $(RESULTS_DIR)/3_place_small.png
$(RESULTS_DIR)/3_place.png: $(PLACED_DEF) flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) LAYOUT_IMAGE=$@ $(IMAGE_RUN) flow/layout_image.tcl > $(LOGS_DIR)/3_place_image.log 2>&1
$(RESULTS_DIR)/3_place_small.png: $(RESULTS_DIR)/3_place.png
	convert $< -filter Box -resize 800x -colors 64 $@

clean-place:
	rm -f $(RESULTS_DIR)/2_*.odb $(RESULTS_DIR)/2_*.def $(RESULTS_DIR)/3_*
