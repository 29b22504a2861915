{
  "top": "efu",
  "files": [
    "rtl/efu_sync.v",
    "rtl/efu_clock_gate.v",
    "rtl/efu_ram_2p_128x64.v",
    "rtl/efu_ram_1p_256x32.v",
    "rtl/efu_ram_1p_256x128.v",
    "rtl/efu_ingress.v",
    "rtl/efu_expand.v",
    "rtl/efu_lane.v",
    "rtl/efu_refcount.v",
    "rtl/efu_csr.v",
    "rtl/efu_axi.v",
    "rtl/efu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "efu_tb",
    "files": [
      "tb/efu_ref_model.sv",
      "tb/efu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=credit_stall",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=errors",
      "+test=releases",
      "+test=axi",
      "+test=reset_core +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_core +seed=2 +verilator+rand+reset+1",
      "+test=reset_axi +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_joint +seed=4 +verilator+rand+reset+2 +verilator+seed+4", "+test=multicast_rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/efu_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/config.mk",
    "sdc": [
      "constraints/efu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
