{
  "top": "sternway_rdu",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_axi",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "clk_test",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_test_q",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sternway_rdu_tb",
    "files": [
      "tb/rdu_tb_pkg.sv",
      "tb/sternway_rdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp32_add_vectors.hex",
      "tests/cases/tree_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shift",
      "+test=resets",
      "+test=reset_start",
      "+test=fp32",
      "+test=distances",
      "+test=backpressure",
      "+test=errors",
      "+test=axi",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rdu_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "rdu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sternway_rdu/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
