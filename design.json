{
  "top": "cartagena_rsm",
  "files": [
    "rtl/rsm_pkg.sv",
    "rtl/cartagena_rsm.sv",
    "rtl/rsm_[!p]*.sv",
    "rtl/rsm_p[!k]*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.024,
      "target_ns": 1.024
    },
    {
      "port": "rx_a_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_b_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_a_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_b_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cartagena_rsm_tb",
    "files": [
      "tb/rsm_packet_pkg.sv",
      "tb/rsm_scoreboard_pkg.sv",
      "tb/cartagena_rsm_tb.sv",
      "tb/models/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reorder +seed=2",
      "+test=duplicates +seed=3",
      "+test=resync +seed=4",
      "+test=errors +seed=5",
      "+test=resets +seed=6",
      "+test=quiet",
      "+test=backpressure +seed=7",
      "+test=isolated",
      "+test=cases",
      "+test=hunt +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rsm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
