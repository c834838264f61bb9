LEVEL ?= lrf_tile
THREADS ?= 5
BUILD_ROOT ?= build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SUFFIXES:

include flow/asap7.mk
include flow/$(LEVEL)/config.mk

export LEVEL THREADS
export LEVEL_DIR = flow/$(LEVEL)
export STAGE_DIR = $(BUILD_ROOT)/$(LEVEL)
export SLVT_MAX_PCT = 25

B = $(STAGE_DIR)

include tools/tools.mk

FLOW_COMMON = flow/common.tcl flow/asap7.mk $(LEVEL_DIR)/config.mk $(SDC_FILES)

.PHONY: synth floorplan pdn gplace place image check equiv ci clean FORCE
synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
gplace: $(B)/4_gplace.odb
place: $(B)/5_place.odb
image: $(B)/placed.png
check: $(B)/reports/4_check_func.pass $(B)/reports/4_check_shift.pass
ci: check equiv

# STAGE INPUTS
# A stage is redone when the hash of its inputs changes, never for a date.
INPUTS_synth = $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk flow/asap7.mk $(LEVEL_DIR)/config.mk
INPUTS_floorplan = $(B)/1_synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl \
  $(LEVEL_DIR)/floorplan.tcl $(LEVEL_DIR)/pins.tcl
INPUTS_pdn = $(B)/2_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl $(LEVEL_DIR)/grid.tcl
INPUTS_gplace = $(B)/3_pdn.odb $(FLOW_COMMON) flow/gplace.tcl flow/scan_stitch.tcl $(LEVEL_DIR)/place.tcl
INPUTS_place = $(B)/4_gplace.odb $(FLOW_COMMON) flow/place.tcl flow/report.tcl $(LEVEL_DIR)/place.tcl
INPUTS_check = $(B)/4_gplace.odb $(FLOW_COMMON) flow/check.tcl $(LEVEL_DIR)/place.tcl
INPUTS_image = $(B)/5_place.def flow/image.tcl flow/asap7.mk

$(B)/stamps/%: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D) $(B)/logs $(B)/reports
	@{ sha256sum $(INPUTS_$*); echo "$(TOOL_VERSIONS) threads=$(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGES
$(B)/1_synth.v: $(B)/stamps/synth
	$(run_synth) 2>&1 | tee $(B)/logs/1_synth.log

$(B)/2_floorplan.odb: $(B)/stamps/floorplan
	$(call run_pnr,flow/floorplan.tcl) 2>&1 | tee $(B)/logs/2_floorplan.log

$(B)/3_pdn.odb: $(B)/stamps/pdn
	$(call run_pnr,flow/pdn.tcl) 2>&1 | tee $(B)/logs/3_pdn.log

$(B)/4_gplace.odb: $(B)/stamps/gplace
	$(call run_pnr,flow/gplace.tcl) 2>&1 | tee $(B)/logs/4_gplace.log

$(B)/5_place.odb: $(B)/stamps/place
	$(call run_pnr,flow/place.tcl) 2>&1 | tee $(B)/logs/5_place.log

$(B)/4_gplace.v $(B)/4_gplace_func.v: $(B)/4_gplace.odb

$(B)/5_place.def: $(B)/5_place.odb

$(B)/reports/4_check_%.pass: $(B)/stamps/check
	CHECK_MODE=$* $(call run_pnr,flow/check.tcl) 2>&1 | tee $(B)/logs/4_check_$*.log
	cp $(B)/reports/4_check_$*.txt $@

$(B)/placed.png: $(B)/stamps/image
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl 2>&1 | tee $(B)/logs/image.log

clean:
	rm -rf $(B)
