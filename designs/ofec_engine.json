{
  "top": "ofec_engine",
  "files": [
    "rtl/ofec_engine.v",
    "rtl/ofec_address_gen.v",
    "rtl/ofec_bank.v",
    "rtl/ofec_bist_sequencer.v",
    "rtl/ofec_chase*.v",
    "rtl/ofec_collar.v",
    "rtl/ofec_crossbar.v",
    "rtl/ofec_flip_count.v",
    "rtl/ofec_gf_*.v",
    "rtl/ofec_ring_node.v",
    "rtl/ofec_status_sync.v",
    "rtl/ofec_step_control.v",
    "rtl/ofec_sync_bit.v"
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
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ofec_decoder_tb",
    "files": [
      "rtl/ofec_bist_control.v",
      "rtl/ofec_decoder.v",
      "rtl/ofec_framing.v",
      "rtl/ofec_input_stage.v",
      "rtl/ofec_output_stage.v",
      "rtl/ofec_reset_sync.v",
      "rtl/ofec_tap.v",
      "tb/ofec_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 14,
    "instance": "dut.u_engine_0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ofec_engine/config.mk",
    "sdc": [
      "constraints/ofec_engine.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Open Forward Error Correction (ITU-T G.709.6), sections 1 and 2"
    ]
  }
}
