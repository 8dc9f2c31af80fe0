{
  "top": "hed_top",
  "files": [
    "rtl/hed_clock_gate.sv",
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
    "rtl/hed_tile_context.sv",
    "rtl/hed_tile_decode.sv",
    "rtl/hed_tile_map_client.sv",
    "rtl/hed_tile_realign.sv",
    "rtl/hed_tile_rmw.sv",
    "rtl/hed_tile_rotate.sv",
    "rtl/hed_tile_rules.sv",
    "rtl/hed_tile_sched.sv",
    "rtl/hed_tile.sv",
    "rtl/hed_top.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hed_tb",
    "files": [
      "tb/hed_tb_pkg.sv",
      "tb/hed_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/directed_t4.hex",
      "tests/cases/directed_t3.hex"
    ],
    "timescale": "1ns/1ps",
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
  "macros": [
    "hed_tile",
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/hed_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
