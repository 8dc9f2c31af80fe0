{
  "top": "hed_tile",
  "files": [
    "rtl/hed_clock_gate.sv",
    "rtl/hed_tile_context.sv",
    "rtl/hed_tile_decode.sv",
    "rtl/hed_tile_map_client.sv",
    "rtl/hed_tile_realign.sv",
    "rtl/hed_tile_rmw.sv",
    "rtl/hed_tile_rotate.sv",
    "rtl/hed_tile_rules.sv",
    "rtl/hed_tile_sched.sv",
    "rtl/hed_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hed_tile_tb",
    "files": [
      "tb/hed_tb_pkg.sv",
      "tb/hed_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/directed_t4.hex",
      "tests/cases/directed_t3.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=gaps",
      "+test=rmm",
      "+test=stack",
      "+test=maps",
      "+test=reset",
      "+test=reset_random",
      "+test=random",
      "+test=vectors",
      "+test=mix"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hed_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hed_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
