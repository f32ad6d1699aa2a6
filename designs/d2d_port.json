{
  "top": "d2d_port",
  "files": [
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "pclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "d2d_bridge_tb",
    "files": [
      "rtl/common/clock_div2.sv",
      "rtl/common/sram_2p_128x64.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/port/config.mk",
    "sdc": [
      "constraints/d2d_port_func.sdc"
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
