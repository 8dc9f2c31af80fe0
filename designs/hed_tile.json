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
    "top": "hed_tb",
    "files": [
      "rtl/hed_sync.sv",
      "rtl/hed_reset_sync.sv",
      "rtl/hed_clock_div.sv",
      "rtl/hed_sram_ucode.sv",
      "rtl/hed_sram_lmap.sv",
      "rtl/hed_sram_qmap.sv",
      "rtl/hed_dispatch.sv",
      "rtl/hed_map_server.sv",
      "rtl/hed_collector.sv",
      "rtl/hed_axi_slave.sv",
      "rtl/hed_mem_engine.sv",
      "rtl/hed_top.sv",
      "tb/hed_tb_pkg.sv",
      "tb/hed_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/directed_t4.hex",
      "tests/cases/directed_t3.hex"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=maps",
      "+test=stack",
      "+test=context",
      "+test=axi",
      "+test=starve",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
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
