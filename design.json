{
  "top": "d2d_bridge",
  "files": [
    "rtl/common/*.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "fclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pclk0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "aclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "d2d_bridge_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=credit_stall",
      "+test=inbound",
      "+test=phase_sweep",
      "+test=reset_each",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=ports",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/d2d_reference.py",
  "macros": [
    "fakeregfile_128x64",
    "d2d_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/d2d_bridge_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
