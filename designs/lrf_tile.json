{
  "top": "lrf_tile",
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
    "rtl/tile/lrf_tile.sv"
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
    "top": "lrf_tile_tb",
    "files": [
      "tb/lrf_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=tile_random",
      "+test=tile_bounds",
      "+test=tile_workload",
      "+test=tile_table",
      "+test=tile_ties",
      "+test=tile_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lrf_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
