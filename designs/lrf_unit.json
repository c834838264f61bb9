{
  "top": "lrf_unit",
  "files": [
    "rtl/lib/lrf_clock_gate.sv",
    "rtl/tile/lrf_tile_delay.sv",
    "rtl/tile/lrf_tile_delay_ring.sv",
    "rtl/tile/lrf_tile_bank.sv",
    "rtl/tile/lrf_tile_round.sv",
    "rtl/tile/lrf_tile_half_shell.sv",
    "rtl/tile/lrf_tile_charge.sv",
    "rtl/tile/lrf_tile_distance.sv",
    "rtl/tile/lrf_tile_coeff_table.sv",
    "rtl/tile/lrf_tile_horner.sv",
    "rtl/tile/lrf_tile_kernel.sv",
    "rtl/tile/lrf_tile_force.sv",
    "rtl/tile/lrf_tile.sv",
    "rtl/lib/lrf_sram_256x128.sv",
    "rtl/lib/lrf_sram_256x64.sv",
    "rtl/lib/lrf_sram_256x32.sv",
    "rtl/unit/lrf_cell_axis.sv",
    "rtl/unit/lrf_front_end.sv",
    "rtl/unit/lrf_position_memory.sv",
    "rtl/unit/lrf_sequencer.sv",
    "rtl/unit/lrf_spine.sv",
    "rtl/unit/lrf_force_banks.sv",
    "rtl/unit/lrf_export.sv",
    "rtl/unit/lrf_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.893,
      "target_ns": 0.893
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lrf_unit_tb",
    "files": [
      "tb/lrf_unit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=cells",
      "+test=groups",
      "+test=bounds",
      "+test=errors",
      "+test=stalls",
      "+test=reset",
      "+test=table",
      "+test=ties",
      "+test=rounding",
      "+test=causes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/unit.py",
  "macros": [
    "lrf_tile",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lrf_unit_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
