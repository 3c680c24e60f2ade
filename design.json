{
  "top": "pavia_tex",
  "files": [
    "rtl/common/pavia_pkg.sv",
    "rtl/common/[!p]*.sv",
    "rtl/desc/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv",
    "models/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pavia_tb",
    "files": [
      "tb/pavia_tb_pkg.sv",
      "tb/pavia_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 25,
    "plusargs": [
      "+case=workload",
      "+case=peak",
      "+case=hits",
      "+case=edges",
      "+case=registers",
      "+case=stress_a",
      "+case=stress_b",
      "+case=reset_core",
      "+case=reset_register",
      "+case=reset_both",
      "+case=revisit",
      "+case=sweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pavia_model.py",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "models/fakeram7_64x256.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "models/fakeram_256x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "models/fakeregfile_64x64.sv"
    },
    {
      "name": "tex_desc",
      "files": [
        "rtl/desc/*.sv"
      ]
    },
    {
      "name": "tex_slice",
      "files": [
        "rtl/slice/*.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/pavia_tex.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
