{
  "top": "siso_tile",
  "files": [
    "rtl/common/*.sv",
    "rtl/tile/*.sv"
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
      "rtl/top/*.sv",
      "tb/magnesite_siso_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_lane[0].u_tile",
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
  "model": "model/trellis.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/func.sdc",
      "flow/constraints/siso_tile.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
