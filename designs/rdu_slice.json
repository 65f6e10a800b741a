{
  "top": "rdu_slice",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sternway_rdu_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/rdu_tb_pkg.sv",
      "tb/sternway_rdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp32_add_vectors.hex",
      "tests/cases/tree_vectors.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rdu_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
