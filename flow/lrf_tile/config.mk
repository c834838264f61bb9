export TOP = lrf_tile
export RTL_FILES = rtl/lib/lrf_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
export SDC_FUNC = constraints/lrf_tile_func.sdc
export SDC_SHIFT = constraints/lrf_tile_shift.sdc
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) constraints/lrf_tile_common.sdc
