{
  "top": "magnesite_siso",
  "files": [
    "rtl/common/*.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "magnesite_siso_tb",
    "files": [
      "tb/magnesite_siso_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=flush_idle",
      "+test=reset_mid",
      "+test=reset_packet",
      "+test=early_packet",
      "+test=bad_payload",
      "+test=gaps",
      "+test=witness",
      "+test=seven_zeros",
      "+test=lengths",
      "+test=no_config",
      "+test=short_gap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "siso_tile",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/func.sdc",
      "flow/constraints/magnesite_siso.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
