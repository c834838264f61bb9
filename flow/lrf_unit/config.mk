export TOP = lrf_unit
export RTL_FILES = rtl/lib/lrf_clock_gate.sv $(sort $(wildcard rtl/lib/lrf_sram_*.sv)) $(sort $(wildcard rtl/unit/*.sv))
export SDC_FUNC = constraints/lrf_unit_func.sdc
export SDC_SHIFT = constraints/lrf_unit_shift.sdc
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) constraints/lrf_unit_common.sdc

# Signals may cross the tiles on M7, above the M1 to M6 that the tiles keep
export ROUTING_LAYERS = M2-M7

# The routed layout is repaired on extracted wires before it is finished
ROUTED_STAGE = 6_4_eco

# The M8 and M9 straps cover the whole unit, so the documents show it without them
DOC_PICTURE = routed_cells

# MACROS
# The tile enters as the abstract of its finished layout, and synthesis
# keeps it as a library cell.
# TILE_VIEWS=place takes the views of the placed tile, so the unit can be
# placed in CI before the tile is routed
TILE_VIEWS ?= final
TILE_VIEW_DIR = $(BUILD_ROOT)/lrf_tile/$(if $(filter place,$(TILE_VIEWS)),views_place,views)
MACRO_VIEWS = $(TILE_VIEW_DIR)/lrf_tile.lef $(foreach corner,ss ff tt,$(TILE_VIEW_DIR)/lrf_tile_$(corner).lib)
SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_256x32

# The SRAMs have a typical view only, which serves both corners
LIBS_SS += $(SRAMS:%=$(LIB_DIR)/%.lib) $(TILE_VIEW_DIR)/lrf_tile_ss.lib
LIBS_FF += $(SRAMS:%=$(LIB_DIR)/%.lib) $(TILE_VIEW_DIR)/lrf_tile_ff.lib
LIBS_TT += $(SRAMS:%=$(LIB_DIR)/%.lib) $(TILE_VIEW_DIR)/lrf_tile_tt.lib
CELL_LEFS += $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef) $(TILE_VIEW_DIR)/lrf_tile.lef

# The GDS takes the tile's layout from its finished GDS, which is brought up
# to date first, so that a stale tile is never merged. The kit ships no
# layout of the SRAMs, which stay empty cells.
TILE_GDS = $(BUILD_ROOT)/lrf_tile/6_final.gds
CELL_GDS += $(TILE_GDS)
export GDS_ALLOW_EMPTY = $(SRAMS)

$(MACRO_VIEWS) &: FORCE
	$(MAKE) LEVEL=lrf_tile $(if $(filter place,$(TILE_VIEWS)),views-place,views)

$(TILE_GDS): FORCE
	$(MAKE) LEVEL=lrf_tile gds

# The clock is routed on M4 to M7, where its trunks along the spine cost half
# the resistance of M2 and M3
export CLOCK_LAYERS = M4-M7
