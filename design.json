{
  "top": "ofec_decoder",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofec_decoder_tb",
    "files": [
      "tb/ofec_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 14,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=clean",
      "+test=framing",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=tap_reset",
      "+test=ring",
      "+test=tap",
      "+test=bist",
      "+test=bist_traffic",
      "+test=bist_abort"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/*.py",
  "macros": [
    "fakeram_256x64",
    "ofec_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ofec_decoder/config.mk",
    "sdc": [
      "constraints/ofec_decoder.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": 16000
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Open Forward Error Correction (ITU-T G.709.6), sections 1 and 2"
    ]
  }
}
