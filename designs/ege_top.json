{
  "top": "ege_top",
  "files": [
    "rtl/ege_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/ege_shard_acc.sv",
    "rtl/ege_shard_fp32_add.sv",
    "rtl/ege_shard_grad_fifo.sv",
    "rtl/ege_shard_insert.sv",
    "rtl/ege_shard_lookup.sv",
    "rtl/ege_shard_window.sv",
    "rtl/ege_shard.sv",
    "rtl/ege_admission.sv",
    "rtl/ege_ahb_regs.sv",
    "rtl/ege_bus_station.sv",
    "rtl/ege_control.sv",
    "rtl/ege_core_ctrl.sv",
    "rtl/ege_counters.sv",
    "rtl/ege_fetch_lane.sv",
    "rtl/ege_grad_dispatch.sv",
    "rtl/ege_grad_queue.sv",
    "rtl/ege_handshake_dst.sv",
    "rtl/ege_handshake_src.sv",
    "rtl/ege_hash.sv",
    "rtl/ege_ingress.sv",
    "rtl/ege_issue_queue.sv",
    "rtl/ege_result_store.sv",
    "rtl/ege_top.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ege_top_tb",
    "files": [
      "tb/ege_tb_pkg.sv",
      "tb/ege_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=clear",
      "+test=overflow",
      "+test=hits",
      "+test=window",
      "+test=highfield",
      "+test=gradients",
      "+test=credits",
      "+test=ahb"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "ege_shard"
  ],
  "spec": "doc/specification.rst",
  "model": "model/ege_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/ege_top/config.mk",
    "sdc": [
      "constraints/ege_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
