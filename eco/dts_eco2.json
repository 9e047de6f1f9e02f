{
  "top": "dts",
  "files": [
    "build/dts_eco2/src/rtl/dts_pkg.sv",
    "build/dts_eco2/src/rtl/dts.sv",
    "build/dts_eco2/src/rtl/dts_align.sv",
    "build/dts_eco2/src/rtl/dts_clock_gate.sv",
    "build/dts_eco2/src/rtl/dts_cmd.sv",
    "build/dts_eco2/src/rtl/dts_cpl.sv",
    "build/dts_eco2/src/rtl/dts_ctx.sv",
    "build/dts_eco2/src/rtl/dts_lane.sv",
    "build/dts_eco2/src/rtl/dts_lane_coalescer.sv",
    "build/dts_eco2/src/rtl/dts_pay.sv",
    "build/dts_eco2/src/rtl/dts_rdq.sv",
    "build/dts_eco2/src/rtl/dts_reset_sync.sv",
    "build/dts_eco2/src/rtl/dts_ring.sv",
    "build/dts_eco2/src/rtl/dts_ring_core.sv",
    "build/dts_eco2/src/rtl/dts_ring_handshake.sv",
    "build/dts_eco2/src/rtl/dts_ring_node.sv",
    "build/dts_eco2/src/rtl/dts_ring_registers.sv",
    "build/dts_eco2/src/rtl/dts_rx_stage.sv",
    "build/dts_eco2/src/rtl/dts_sched.sv",
    "build/dts_eco2/src/rtl/dts_sched_search.sv",
    "build/dts_eco2/src/rtl/dts_secded_decode.sv",
    "build/dts_eco2/src/rtl/dts_secded_encode.sv",
    "build/dts_eco2/src/rtl/dts_sram_256x128.sv",
    "build/dts_eco2/src/rtl/dts_sram_256x64.sv",
    "build/dts_eco2/src/rtl/dts_sram_64x256.sv",
    "build/dts_eco2/src/rtl/dts_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dts_tb",
    "files": [
      "build/dts_eco2/src/tb/dts_tb_pkg.sv",
      "build/dts_eco2/src/tb/dts_tb_command.sv",
      "build/dts_eco2/src/tb/dts_tb_host.sv",
      "build/dts_eco2/src/tb/dts_tb_builder.sv",
      "build/dts_eco2/src/tb/dts_tb_ring.sv",
      "build/dts_eco2/src/tb/dts_tb_scoreboard.sv",
      "build/dts_eco2/src/tb/dts_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/dts_random.vec"
    ],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=unaligned",
      "+test=random",
      "+test=classes",
      "+test=reload",
      "+test=parity",
      "+test=starve",
      "+test=inject",
      "+test=errors",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=credit_stall"
    ],
    "defines": [
      "BENCH_CREDIT_THRESHOLD=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dts_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dts_func.sdc"
    ]
  },
  "goal": {
    "figure": "payload_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
