PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
VT_FLAVORS = LVT SLVT
corner_libs = $(foreach vt,$(VT_FLAVORS),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
export LIBS_SS = $(call corner_libs,SS)
export LIBS_FF = $(call corner_libs,FF)
export LIBS_TT = $(call corner_libs,TT)

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export ROUTING_LAYERS = M2-M6
export CLOCK_LAYERS = $(ROUTING_LAYERS)

# A metal-only ECO wires spares that lie within 20 um (tile) or 40 um (top) of
# the logic they serve, which M2 to M4 reach, so that M5 and above are kept
export ECO_ROUTING_LAYERS = M2-M4
# Cells whose GDS may be empty; a level with such macros names them
export GDS_ALLOW_EMPTY =
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# STREAM
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# CELLS
export SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_L
export PORT_BUFFER = BUFx4_ASAP7_75t_L

# The Q-output flops have no scan twin, and scan flops only come in by the
# swap after the floorplan. The smallest drive strengths crowd the pins.
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL*

# Plain flop to scan flop, by drive strength
export SCAN_TWINS = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 \
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
