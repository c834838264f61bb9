export TOP = lrf_unit
export RTL_FILES = rtl/lib/lrf_clock_gate.sv $(sort $(wildcard rtl/lib/lrf_sram_*.sv)) $(sort $(wildcard rtl/unit/*.sv))
export SDC_FUNC = constraints/lrf_unit_func.sdc
export SDC_SHIFT = constraints/lrf_unit_shift.sdc
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) constraints/lrf_unit_common.sdc

# Signals may cross the tiles on M7, above the M1 to M6 that the tiles keep
export ROUTING_LAYERS = M2-M7

# MACROS
# The tile enters as the abstract of its finished layout, and synthesis
# keeps it as a library cell.
# TILE_VIEWS=place takes the views of the placed tile, so the unit can be
# placed in CI before the tile is routed
TILE_VIEWS ?= final
TILE_VIEW_DIR = $(BUILD_ROOT)/lrf_tile/$(if $(filter place,$(TILE_VIEWS)),views_place,views)
MACRO_VIEWS = $(TILE_VIEW_DIR)/lrf_tile.lef $(TILE_VIEW_DIR)/lrf_tile_ss.lib $(TILE_VIEW_DIR)/lrf_tile_ff.lib
SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_256x32

# The SRAMs have a typical view only, which serves both corners
LIBS_SS += $(SRAMS:%=$(LIB_DIR)/%.lib) $(TILE_VIEW_DIR)/lrf_tile_ss.lib
LIBS_FF += $(SRAMS:%=$(LIB_DIR)/%.lib) $(TILE_VIEW_DIR)/lrf_tile_ff.lib
CELL_LEFS += $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef) $(TILE_VIEW_DIR)/lrf_tile.lef

$(MACRO_VIEWS) &: FORCE
	$(MAKE) LEVEL=lrf_tile $(if $(filter place,$(TILE_VIEWS)),views-place,views)
