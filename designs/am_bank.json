{
  "top": "am_bank",
  "files": [
    "rtl/am_clock_gate.sv",
    "rtl/am_bank_road.sv",
    "rtl/am_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kempten_am_tb",
    "files": [
      "rtl/am_[!bc]*.sv",
      "rtl/am_c[!l]*.sv",
      "rtl/kempten_am.sv",
      "tb/kempten_am_model_pkg.sv",
      "tb/kempten_am_bench_pkg.sv",
      "tb/kempten_am_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors_config.hex",
      "tests/cases/vectors_hits.hex",
      "tests/cases/vectors_cands.hex",
      "tests/cases/vectors_status.hex"
    ],
    "instance": "dut.u_bank0",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_ring +seed=4",
      "+test=reset_both +seed=5",
      "+test=reset_transfer +seed=6",
      "+test=config +seed=7",
      "+test=ecc +seed=8",
      "+test=phase +seed=9",
      "+test=threshold +seed=10",
      "+test=vectors +seed=11",
      "+test=ring_edge +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/am_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/am_bank.func.sdc",
      "constraints/am_bank.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
