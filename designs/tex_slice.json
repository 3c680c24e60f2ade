{
  "top": "tex_slice",
  "files": [
    "rtl/common/pavia_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_tag.sv",
    "rtl/slice/*.sv",
    "models/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "pavia_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/common/sram_desc.sv",
      "rtl/common/sram_layer.sv",
      "rtl/desc/*.sv",
      "rtl/top/*.sv",
      "models/fakeram7_64x256.sv",
      "models/fakeram_256x64.sv",
      "tb/pavia_tb_pkg.sv",
      "tb/pavia_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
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
      "name": "fakeregfile_64x64",
      "model": "models/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/tex_slice.func.sdc"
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
