{
  "top": "dts",
  "files": [
    "rtl/dts_pkg.sv",
    "rtl/dts.sv",
    "rtl/dts_align.sv",
    "rtl/dts_clock_gate.sv",
    "rtl/dts_cmd.sv",
    "rtl/dts_cpl.sv",
    "rtl/dts_ctx.sv",
    "rtl/dts_lane.sv",
    "rtl/dts_lane_coalescer.sv",
    "rtl/dts_pay.sv",
    "rtl/dts_rdq.sv",
    "rtl/dts_reset_sync.sv",
    "rtl/dts_ring.sv",
    "rtl/dts_ring_core.sv",
    "rtl/dts_ring_handshake.sv",
    "rtl/dts_ring_node.sv",
    "rtl/dts_ring_registers.sv",
    "rtl/dts_rx_stage.sv",
    "rtl/dts_sched.sv",
    "rtl/dts_sched_search.sv",
    "rtl/dts_secded_decode.sv",
    "rtl/dts_secded_encode.sv",
    "rtl/dts_sram_256x128.sv",
    "rtl/dts_sram_256x64.sv",
    "rtl/dts_sram_64x256.sv",
    "rtl/dts_sync.sv"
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
      "tb/dts_tb_pkg.sv",
      "tb/dts_tb_command.sv",
      "tb/dts_tb_host.sv",
      "tb/dts_tb_builder.sv",
      "tb/dts_tb_ring.sv",
      "tb/dts_tb_scoreboard.sv",
      "tb/dts_tb.sv"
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
      "+test=ring_reset"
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
