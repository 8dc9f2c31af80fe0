{
  "top": "hed_top",
  "files": [
    "build/eco2/src/rtl/hed_clock_gate.sv",
    "build/eco2/src/rtl/hed_sync.sv",
    "build/eco2/src/rtl/hed_reset_sync.sv",
    "build/eco2/src/rtl/hed_clock_div.sv",
    "build/eco2/src/rtl/hed_sram_ucode.sv",
    "build/eco2/src/rtl/hed_sram_lmap.sv",
    "build/eco2/src/rtl/hed_sram_qmap.sv",
    "build/eco2/src/rtl/hed_dispatch.sv",
    "build/eco2/src/rtl/hed_map_server.sv",
    "build/eco2/src/rtl/hed_collector.sv",
    "build/eco2/src/rtl/hed_axi_slave.sv",
    "build/eco2/src/rtl/hed_mem_engine.sv",
    "build/eco2/src/rtl/hed_tile_context.sv",
    "build/eco2/src/rtl/hed_tile_decode.sv",
    "build/eco2/src/rtl/hed_tile_map_client.sv",
    "build/eco2/src/rtl/hed_tile_realign.sv",
    "build/eco2/src/rtl/hed_tile_rmw.sv",
    "build/eco2/src/rtl/hed_tile_rotate.sv",
    "build/eco2/src/rtl/hed_tile_rules.sv",
    "build/eco2/src/rtl/hed_tile_sched.sv",
    "build/eco2/src/rtl/hed_tile.sv",
    "build/eco2/src/rtl/hed_top.sv"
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
      "build/eco2/src/tb/hed_tb_pkg.sv",
      "build/eco2/src/tb/hed_tb.sv"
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
  "model": "build/eco2/src/model/hed_model.py",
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
