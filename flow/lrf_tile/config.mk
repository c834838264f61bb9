export TOP = lrf_tile
export RTL_FILES = rtl/lib/lrf_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
export SDC_FUNC = constraints/lrf_tile_func.sdc
export SDC_SHIFT = constraints/lrf_tile_shift.sdc
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) constraints/lrf_tile_common.sdc

# The clock gates with a DC suffix load the clock with 5.9 fF against 2.2 fF,
# and the tile's gates see every clock edge, so it keeps to the plain sizes
export DONT_USE += ICGx*DC_ASAP7*
