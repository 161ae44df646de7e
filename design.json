{
  "top": "kempten_am",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "ring_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "kempten_am_tb",
    "files": [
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
  "spec": "doc/interface.rst",
  "model": "model/am_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "am_bank"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kempten_am.func.sdc",
      "constraints/kempten_am.shift.sdc"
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
