{
  "top": "kempten_am",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "ring_clk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kempten_am_tb",
    "files": ["tb/kempten_am_tb.sv"],
    "inc": [],
    "data": ["tests/cases/vectors_config.hex", "tests/cases/vectors_hits.hex", "tests/cases/vectors_cands.hex", "tests/cases/vectors_status.hex"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/am_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "am_bank"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/kempten_am.func.sdc", "constraints/kempten_am.shift.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
