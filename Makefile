LEVEL ?= lrf_tile
THREADS ?= 5
BUILD_ROOT ?= build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SUFFIXES:

# A level that repairs its routed layout sets ROUTED_STAGE = 6_4_eco in its
# settings. The default is set here, not taken from the environment, so the
# unit's setting never reaches the tile's make.
ROUTED_STAGE = 6_3_route

include flow/asap7.mk
include flow/$(LEVEL)/config.mk

export LEVEL THREADS
export LEVEL_DIR = flow/$(LEVEL)
export STAGE_DIR = $(BUILD_ROOT)/$(LEVEL)
export SLVT_MAX_PCT = 25

export ROUTED_STAGE

OUT = $(STAGE_DIR)

include tools/tools.mk
include checks/checks.mk
include flow/eco.mk

FLOW_COMMON = flow/common.tcl flow/asap7.mk $(LEVEL_DIR)/config.mk $(SDC_FILES) $(MACRO_VIEWS)

.PHONY: synth floorplan pdn gplace place cts groute route eco final gds views views-place image check equiv ci clean FORCE
synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
gplace: $(OUT)/4_gplace.odb
place: $(OUT)/5_place.odb
cts: $(OUT)/6_1_cts.odb
groute: $(OUT)/6_2_groute.odb
route: $(OUT)/6_3_route.odb
eco: $(OUT)/6_4_eco.odb
final: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds
views: $(OUT)/views/$(TOP).lef
views-place: $(OUT)/views_place/$(TOP).lef
image: $(OUT)/placed.png $(OUT)/routed.png
check: $(OUT)/reports/4_check_func.pass $(OUT)/reports/4_check_shift.pass
ci: check equiv

# STAGE INPUTS
# A stage is redone when the hash of its inputs changes, never for a date.
INPUTS_synth = $(RTL_FILES) $(SDC_FILES) $(MACRO_VIEWS) $(SYNTH_SCRIPT) tools/tools.mk flow/asap7.mk $(LEVEL_DIR)/config.mk
INPUTS_floorplan = $(OUT)/1_synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl \
  $(LEVEL_DIR)/floorplan.tcl $(wildcard $(LEVEL_DIR)/macros.tcl) $(LEVEL_DIR)/pins.tcl
INPUTS_pdn = $(OUT)/2_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl $(LEVEL_DIR)/grid.tcl
INPUTS_gplace = $(OUT)/3_pdn.odb $(FLOW_COMMON) flow/gplace.tcl flow/spares.tcl flow/scan_stitch.tcl $(LEVEL_DIR)/place.tcl
INPUTS_place = $(OUT)/4_gplace.odb $(FLOW_COMMON) flow/place.tcl flow/report.tcl $(PNR_HOOKS) $(LEVEL_DIR)/place.tcl
INPUTS_check = $(OUT)/4_gplace.odb $(FLOW_COMMON) flow/check.tcl $(LEVEL_DIR)/place.tcl
LAYOUT_COMMON = $(FLOW_COMMON) flow/layout.tcl $(PNR_HOOKS) $(LEVEL_DIR)/repair.tcl
INPUTS_cts = $(OUT)/5_place.odb $(LAYOUT_COMMON) flow/cts.tcl flow/scan_order.tcl flow/report.tcl \
  $(LEVEL_DIR)/cts.tcl $(LEVEL_DIR)/place.tcl
INPUTS_groute = $(OUT)/6_1_cts.odb $(LAYOUT_COMMON) flow/groute.tcl flow/report.tcl \
  $(LEVEL_DIR)/cts.tcl $(LEVEL_DIR)/route.tcl $(LEVEL_DIR)/place.tcl
INPUTS_route = $(OUT)/6_2_groute.odb $(LAYOUT_COMMON) flow/droute.tcl
INPUTS_eco = $(OUT)/6_3_route.odb $(LAYOUT_COMMON) flow/eco.tcl
INPUTS_final = $(OUT)/$(ROUTED_STAGE).odb $(LAYOUT_COMMON) flow/finish.tcl flow/report.tcl \
  $(LEVEL_DIR)/route.tcl $(LEVEL_DIR)/place.tcl
INPUTS_gds = $(OUT)/6_final.def flow/gds.py flow/asap7.mk $(LEVEL_DIR)/config.mk $(CELL_GDS)
INPUTS_views = $(OUT)/6_final.odb $(OUT)/6_final.v $(SPEF_FILES) $(FLOW_COMMON) flow/views.tcl
INPUTS_views_place = $(OUT)/5_place.odb $(FLOW_COMMON) flow/views.tcl
INPUTS_image = $(OUT)/5_place.def flow/image.tcl flow/asap7.mk
INPUTS_image_routed = $(OUT)/6_final.def flow/image.tcl flow/asap7.mk

$(OUT)/stamps/%: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D) $(OUT)/logs $(OUT)/reports
	@{ sha256sum $(INPUTS_$*); echo "$(TOOL_VERSIONS) threads=$(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGES
$(OUT)/1_synth.v: $(OUT)/stamps/synth
	$(run_synth) 2>&1 | tee $(OUT)/logs/1_synth.log

$(OUT)/2_floorplan.odb: $(OUT)/stamps/floorplan
	$(call run_pnr,flow/floorplan.tcl) 2>&1 | tee $(OUT)/logs/2_floorplan.log

$(OUT)/3_pdn.odb: $(OUT)/stamps/pdn
	$(call run_pnr,flow/pdn.tcl) 2>&1 | tee $(OUT)/logs/3_pdn.log

$(OUT)/4_gplace.odb: $(OUT)/stamps/gplace
	$(call run_pnr,flow/gplace.tcl) 2>&1 | tee $(OUT)/logs/4_gplace.log

$(OUT)/5_place.odb: $(OUT)/stamps/place
	$(call run_pnr,flow/place.tcl) 2>&1 | tee $(OUT)/logs/5_place.log

$(OUT)/4_gplace.v $(OUT)/4_gplace_func.v: $(OUT)/4_gplace.odb

$(OUT)/5_place.def: $(OUT)/5_place.odb

$(OUT)/6_1_cts.odb: $(OUT)/stamps/cts
	$(call run_pnr,flow/cts.tcl) 2>&1 | tee $(OUT)/logs/6_1_cts.log

$(OUT)/6_2_groute.odb: $(OUT)/stamps/groute
	$(call run_pnr,flow/groute.tcl) 2>&1 | tee $(OUT)/logs/6_2_groute.log

$(OUT)/6_3_route.odb: $(OUT)/stamps/route
	$(call run_pnr,flow/droute.tcl) 2>&1 | tee $(OUT)/logs/6_3_route.log

$(OUT)/6_4_eco.odb: $(OUT)/stamps/eco
	$(call run_pnr,flow/eco.tcl) 2>&1 | tee $(OUT)/logs/6_4_eco.log

SPEF_FILES = $(foreach corner,ss tt ff,$(OUT)/6_final_$(corner).spef)

$(OUT)/6_final.odb: $(OUT)/stamps/final
	$(call run_pnr,flow/finish.tcl) 2>&1 | tee $(OUT)/logs/6_final.log

$(OUT)/6_final.def $(OUT)/6_final.v $(SPEF_FILES): $(OUT)/6_final.odb

$(OUT)/6_final.gds: $(OUT)/stamps/gds
	klayout -zz -rd def_file=$(OUT)/6_final.def -rd gds_file=$@ -r flow/gds.py 2>&1 | tee $(OUT)/logs/6_final_gds.log

# Each corner's view is written in a session of its own. Sign-off times a
# parent at the typical corner too.
$(OUT)/views/$(TOP).lef $(OUT)/views/$(TOP)_ss.lib $(OUT)/views/$(TOP)_ff.lib $(OUT)/views/$(TOP)_tt.lib \
  $(OUT)/views/$(TOP).v $(OUT)/views/$(TOP).sdc &: $(OUT)/stamps/views
	for corner in ss ff tt; do \
	  VIEW_SOURCE=6_final VIEW_DIR=views VIEW_CORNER=$$corner $(call run_pnr,flow/views.tcl) 2>&1 | tee $(OUT)/logs/views_$$corner.log; \
	done
	cp $(OUT)/6_final.v $(OUT)/views/$(TOP).v

# Views of the placed level, with ideal clocks, let a parent be placed before
# this level is routed
$(OUT)/views_place/$(TOP).lef $(OUT)/views_place/$(TOP)_ss.lib $(OUT)/views_place/$(TOP)_ff.lib \
  $(OUT)/views_place/$(TOP)_tt.lib &: $(OUT)/stamps/views_place
	for corner in ss ff tt; do \
	  VIEW_SOURCE=5_place VIEW_DIR=views_place VIEW_CORNER=$$corner $(call run_pnr,flow/views.tcl) 2>&1 | tee $(OUT)/logs/views_place_$$corner.log; \
	done

$(OUT)/reports/4_check_%.pass: $(OUT)/stamps/check
	CHECK_MODE=$* $(call run_pnr,flow/check.tcl) 2>&1 | tee $(OUT)/logs/4_check_$*.log
	cp $(OUT)/reports/4_check_$*.txt $@

$(OUT)/placed.png: $(OUT)/stamps/image
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=5_place IMAGE_NAME=placed \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl 2>&1 | tee $(OUT)/logs/image.log

$(OUT)/routed.png $(OUT)/routed_cells.png &: $(OUT)/stamps/image_routed
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final IMAGE_NAME=routed \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl 2>&1 | tee $(OUT)/logs/image_routed.log

# The spare groups over the level's cells
$(OUT)/spares.png: $(OUT)/6_final.def flow/spare_map.py
	klayout -zz -rd def_file=$< -rd png_file=$@ -r flow/spare_map.py 2>&1 | tee $(OUT)/logs/spares_picture.log

doc/images/$(TOP)_spares.png: $(OUT)/spares.png
	convert $< -colors 16 $@

# The committed picture is scaled down and cut to 32 colours to stay small. A
# level whose power grid hides its cells sets DOC_PICTURE = routed_cells.
DOC_PICTURE ?= routed
doc/images/$(TOP)_routed.png: $(OUT)/$(DOC_PICTURE).png
	convert $< -resize 600x -colors 32 $@

# ROUTE USAGE
# The share of the M2 to M7 tracks that the unit's global route takes in the
# spine, from the stage's own route written out as guides
.PHONY: route-usage
route-usage: $(OUT)/6_2_groute.odb
	$(call run_pnr,flow/route_usage.tcl) > $(OUT)/logs/route_usage.log 2>&1 || \
	  { tail -5 $(OUT)/logs/route_usage.log; exit 1; }
	python3 flow/route_usage.py $(OUT)/reports/route_usage.grid $(OUT)/reports/route_usage.guide \
	  | tee $(OUT)/reports/route_usage.txt

# IMPORT PATHS
# The unit's worst import endpoints at a stage, with their clock against the
# mean and the delay cells on their paths
IMPORT_STAGE ?= 6_final
.PHONY: import-paths
import-paths:
	$(if $(filter lrf_unit,$(LEVEL)),,$(error import-paths reads the unit: LEVEL=lrf_unit))
	IMPORT_STAGE=$(IMPORT_STAGE) $(call run_pnr,flow/import_paths.tcl) > $(OUT)/logs/import_paths.log 2>&1 || \
	  { tail -5 $(OUT)/logs/import_paths.log; exit 1; }
	@cat $(OUT)/reports/$(IMPORT_STAGE)_import_paths.txt

# SRAM PATHS
# The unit's SRAM clock pins against the flops' mean, and the worst paths
# into and out of the macros and into their clock gates' enables
.PHONY: sram-paths
sram-paths:
	$(if $(filter lrf_unit,$(LEVEL)),,$(error sram-paths reads the unit: LEVEL=lrf_unit))
	$(call run_pnr,flow/sram_paths.tcl) > $(OUT)/logs/sram_paths.log 2>&1 || \
	  { tail -5 $(OUT)/logs/sram_paths.log; exit 1; }
	@cat $(OUT)/reports/6_final_sram_paths.txt

# STRIP FILL
# Standard cells and their share of the rows in each strip of the unit, placed
# and routed. The layouts are read as they stand and never rebuilt, so a
# missing one fails the report.
STRIP_DEFS ?= $(OUT)/5_place.def $(OUT)/6_final.def
strip_run = python3 checks/strip_fill.py $(addprefix --lef ,$(2)) $(1)

.PHONY: strip-fill
strip-fill:
	$(if $(filter lrf_unit,$(LEVEL)),,$(error strip-fill measures the unit: LEVEL=lrf_unit))
	@mkdir -p $(OUT)/reports
	@$(call strip_run,$(STRIP_DEFS),$(CELL_LEFS)) > $(OUT)/reports/strip_fill.new || \
	  { cat $(OUT)/reports/strip_fill.new; rm $(OUT)/reports/strip_fill.new; exit 1; }
	@mv $(OUT)/reports/strip_fill.new $(OUT)/reports/strip_fill.txt
	@cat $(OUT)/reports/strip_fill.txt

# HAND-OFF
# Both levels' views for integration, from the finished layouts, with a
# manifest of the file, the stage that wrote it and the commit
HANDOFF_DIR = $(BUILD_ROOT)/handoff/$(TOP)
handoff_files = 6_final.gds:$(TOP).gds:gds views/$(TOP).lef:$(TOP).lef:views 6_final.v:$(TOP).v:final \
  views/$(TOP)_ss.lib:$(TOP)_ss.lib:views views/$(TOP)_ff.lib:$(TOP)_ff.lib:views \
  6_final_ss.spef:$(TOP)_ss.spef:final 6_final_ff.spef:$(TOP)_ff.spef:final

.PHONY: handoff handoff-level handoff-files
handoff:
	$(MAKE) LEVEL=lrf_tile handoff-level
	$(MAKE) LEVEL=lrf_unit handoff-level
	@cat $(BUILD_ROOT)/handoff/*/manifest.txt

handoff-level: gds views
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) handoff-files

handoff-files:
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) $(call run_pnr,flow/handoff_sdc.tcl) > $(OUT)/logs/handoff_sdc.log 2>&1 || \
	  { tail -5 $(OUT)/logs/handoff_sdc.log; exit 1; }
	@commit=$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . || echo +changes); \
	{ echo "# $(TOP) hand-off views: file, stage that wrote it, commit, sha256"; \
	  for entry in $(handoff_files); do \
	    IFS=: read -r file name stage <<< "$$entry"; \
	    cp $(OUT)/$$file $(HANDOFF_DIR)/$$name; \
	    echo "$$name $$stage $$commit $$(sha256sum < $(HANDOFF_DIR)/$$name | cut -c1-16)"; \
	  done; \
	  for mode in func shift; do \
	    echo "$(TOP)_$$mode.sdc handoff $$commit $$(sha256sum < $(HANDOFF_DIR)/$(TOP)_$$mode.sdc | cut -c1-16)"; \
	  done; } > $(HANDOFF_DIR)/manifest.txt

# METAL-ONLY ECO STAGE
# From a finished base level (ECO_BASE_DIR) and a netlist synthesized from the
# changed RTL (ECO_NEW), the patch is mapped onto the base's spares, the
# edits are applied to the base database and proven equal to ECO_NEW, the
# touched nets alone are routed, and the ECO's database, netlist, parasitics,
# GDS and views are written to ECO_DIR, laid out as a level's build folder.
ECO_BASE_DIR ?= $(BUILD_ROOT)/base/$(LEVEL)
ECO_NEW ?= $(OUT)/1_synth.v
ECO_DIR ?= $(BUILD_ROOT)/eco/$(LEVEL)

# One round applies the edits to the base, proves the edited netlist equal to
# ECO_NEW, and routes and extracts the result. A round whose ends miss hold
# gets spare delay cells added to its edits, and the next round starts again
# from the base; the third must need none. Every round is proven, not the
# first alone, because a delay cell wired in the wrong place changes the
# function as surely as a wrong patch does.
ECO_ROUND ?= 1
ECO_LAST_ROUND = 3

# A touched net keeps its wiring, trimmed of the branches to pins that left
# it, and its new pins are joined to it (ECO_KEEP_WIRING = 1), or it is
# routed again whole (0)
ECO_KEEP_WIRING ?= 1

# The hold margin of the ECO's own ends, where it is not the routed repair's.
# The unit's ends are padded to 16 ps at FF because flat timing with the
# tiles has read an import path into a new register about 10 ps below the
# stage's own figure.
ECO_HOLD_MARGIN_lrf_unit = 16

define eco_round
	ECO_BASE_DB=$(ECO_BASE_DIR)/6_final.odb ECO_EDITS=$(ECO_DIR)/edits.txt ECO_DEF_IN=$(ECO_DIR)/edited.def \
	  ECO_NETS=$(ECO_DIR)/touched.txt ECO_KEEP_WIRING=$(ECO_KEEP_WIRING) \
	  $(call run_pnr,flow/eco_apply.tcl) 2>&1 | tee -a $(ECO_DIR)/logs/eco_apply.log
	test ! -s $(ECO_DIR)/touched_trims.txt || python3 flow/eco_def.py trim --source $(ECO_DIR)/edited.def \
	  --trims $(ECO_DIR)/touched_trims.txt --joins $(ECO_DIR)/touched_joins.txt --lef $(TECH_LEF) \
	  2>&1 | tee -a $(ECO_DIR)/logs/eco_apply.log
	ECO_DEF_IN=$(ECO_DIR)/edited.def ECO_NETLIST=$(ECO_DIR)/edited.v $(call run_pnr,flow/eco_netlist.tcl) \
	  2>&1 | tee -a $(ECO_DIR)/logs/eco_netlist.log
	$(call prove_eco,$(ECO_DIR)/proof,$(ECO_DIR)/edited.v,$(ECO_NEW),$(ECO_DIR)/reports/eco_proof.txt)
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) THREADS=$(THREADS) eco-route ECO_DEF_IN=$(ECO_DIR)/edited.def \
	  ECO_NETS=$(ECO_DIR)/touched.txt ECO_JOINS=$(ECO_DIR)/touched_joins.txt ECO_DEF_OUT=$(ECO_DIR)/6_final.def
	python3 flow/eco_def.py layers --source $(ECO_BASE_DIR)/6_final.def --out $(ECO_DIR)/6_final.def \
	  --lef $(TECH_LEF) --held $(ECO_DIR)/held_layers.txt 2>&1 | tee -a $(ECO_DIR)/logs/eco_apply.log
	STAGE_DIR=$(ECO_DIR) ECO_NETS=$(ECO_DIR)/touched.txt $(call run_pnr,flow/eco_finish.tcl) 2>&1 | tee -a $(ECO_DIR)/logs/6_final.log
	STAGE_DIR=$(ECO_DIR) ECO_NETS=$(ECO_DIR)/touched.txt ECO_HOLD_EDITS=$(ECO_DIR)/hold_edits.txt \
	  ECO_ROUND=$(ECO_ROUND) ECO_LAST_ROUND=$(ECO_LAST_ROUND) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(LEVEL)) \
	  $(call run_pnr,flow/eco_hold.tcl) 2>&1 | tee -a $(ECO_DIR)/logs/eco_hold.log
endef

.PHONY: metal-eco
metal-eco:
	@for file in 6_final.odb 6_final.def 6_final.v; do \
	  test -f $(ECO_BASE_DIR)/$$file || { echo "FAIL metal ECO: no base $(ECO_BASE_DIR)/$$file"; exit 1; }; done
	@test -f $(ECO_NEW) || { echo "FAIL metal ECO: no new netlist $(ECO_NEW)"; exit 1; }
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	python3 flow/eco_patch.py --base $(ECO_BASE_DIR)/6_final.v --def $(ECO_BASE_DIR)/6_final.def --new $(ECO_NEW) \
	  --lib "$(LIBS_SS)" --lef "$(CELL_LEFS)" --reach $(ECO_REACH_$(LEVEL)) $(ECO_FORCE_ARGS) --prove "$(ECO_PROVE)" $(ECO_PATCH_ARGS) \
	  --out $(ECO_DIR)/patch \
	  2>&1 | tee $(ECO_DIR)/logs/eco_patch.log
	cp $(ECO_DIR)/patch/edits.txt $(ECO_DIR)/edits.txt
	$(eco_round)
	for round in $$(seq 2 $(ECO_LAST_ROUND)); do \
	  test -s $(ECO_DIR)/hold_edits.txt || break; \
	  cat $(ECO_DIR)/hold_edits.txt >> $(ECO_DIR)/edits.txt; \
	  $(MAKE) --no-print-directory LEVEL=$(LEVEL) THREADS=$(THREADS) metal-eco-round \
	    ECO_BASE_DIR=$(ECO_BASE_DIR) ECO_NEW=$(ECO_NEW) ECO_DIR=$(ECO_DIR) ECO_ROUND=$$round || exit 1; \
	done
	klayout -zz -rd def_file=$(ECO_DIR)/6_final.def -rd gds_file=$(ECO_DIR)/6_final.gds -r flow/gds.py 2>&1 | tee $(ECO_DIR)/logs/6_final_gds.log
	for corner in ss ff tt; do \
	  STAGE_DIR=$(ECO_DIR) VIEW_SOURCE=6_final VIEW_DIR=views VIEW_CORNER=$$corner \
	    $(call run_pnr,flow/views.tcl) 2>&1 | tee $(ECO_DIR)/logs/views_$$corner.log; \
	done
	cp $(ECO_DIR)/6_final.v $(ECO_DIR)/views/$(TOP).v
	cat $(ECO_DIR)/reports/6_final.txt | head -5

.PHONY: metal-eco-round
metal-eco-round:
	$(eco_round)

# FUNCTIONAL ECO
# A netlist synthesized from changed RTL, patched onto the finished level's
# spare cells. The reach is the bound on a cell's distance to the centre of a
# spare group. (make LEVEL=NAME eco-patch NEW=FILE)
ECO_REACH_lrf_tile = 20
ECO_REACH_lrf_unit = 40

# Registers held at a rare value, or one bit from it, on a share of the
# patch's patterns, as NAME=VALUE words. Random patterns almost never give a
# full frame or an empty walk, so logic that tells them apart would be read
# as a constant, and a base net that differs from another only there would be
# taken for it. Empty turns the forcing off.
ECO_FORCE_lrf_tile =
ECO_FORCE_lrf_unit = u_front_end.atom_count=512 u_sequencer.remaining=0
ECO_FORCE_ARGS = $(addprefix --force ,$(ECO_FORCE_$(LEVEL)))

# More options of the patch finder in the stage, such as --trust-patterns for
# the forcing check
ECO_PATCH_ARGS ?=

.PHONY: eco-patch
eco-patch:
	@test -n "$(NEW)" || { echo "FAIL eco patch: give the new netlist as NEW=FILE"; exit 1; }
	python3 flow/eco_patch.py --base $(OUT)/6_final.v --def $(OUT)/6_final.def --new $(NEW) \
	  --lib "$(LIBS_SS)" --lef "$(CELL_LEFS)" --reach $(ECO_REACH_$(LEVEL)) $(ECO_FORCE_ARGS) --prove "$(ECO_PROVE)" --out $(OUT)/eco_patch

# METAL-ONLY ECO
# The nets listed in ECO_NETS are routed into ECO_DEF_IN, a finished layout
# whose cells were rewired, and every other wire, cell and fill is held. A
# net named in ECO_JOINS keeps its wiring, and only the pins listed with it
# are joined to that. The result is ECO_DEF_OUT and its database, which must
# give back the same DEF. Reports and logs are written beside ECO_DEF_OUT.
ECO_BASE = $(basename $(ECO_DEF_OUT))
export ECO_ODB = $(ECO_BASE).odb
export ECO_DEF_EXPORT = $(ECO_BASE)_export.def
export ECO_DEF_IN ECO_NETS ECO_JOINS ECO_DEF_OUT

define eco_database
	$(call run_pnr,flow/eco_db.tcl) 2>&1 | tee $(ECO_BASE)_db.log
	$(call run_pnr,flow/eco_export.tcl) 2>&1 | tee $(ECO_BASE)_export.log
	python3 flow/eco_def.py compare --source $(ECO_DEF_OUT) --out $(ECO_DEF_EXPORT) | tee $(ECO_BASE)_export.txt
endef

.PHONY: eco-route eco-db
eco-route:
	@test -f "$(ECO_DEF_IN)" -a -f "$(ECO_NETS)" -a -n "$(ECO_DEF_OUT)" || \
	  { echo "eco-route needs the files ECO_DEF_IN and ECO_NETS, and ECO_DEF_OUT"; exit 1; }
	@mkdir -p $(dir $(ECO_DEF_OUT))
	$(call run_pnr,flow/eco_route.tcl) 2>&1 | tee $(ECO_BASE)_route.log
	$(eco_database)

# The checks and database alone, for an ECO_DEF_OUT at hand
eco-db:
	@test -f "$(ECO_DEF_OUT)" || { echo "eco-db needs the file ECO_DEF_OUT"; exit 1; }
	$(eco_database)

# The GDS script finds the LEFs from the DEF's own folder, so an ECO's DEF
# streams from wherever it lies
.PHONY: eco-gds
eco-gds:
	@test -f "$(ECO_DEF_OUT)" || { echo "eco-gds needs ECO_DEF_OUT"; exit 1; }
	klayout -zz -rd def_file=$(ECO_DEF_OUT) -rd gds_file=$(ECO_BASE).gds -r flow/gds.py 2>&1 | tee $(ECO_BASE)_gds.log

# A script of one's own with a level's settings (make LEVEL=NAME tcl SCRIPT=FILE)
.PHONY: tcl
tcl:
	$(call run_pnr,$(SCRIPT))

clean:
	rm -rf $(OUT)
