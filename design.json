{
  "top": "maracayo_ckc",
  "files": [
    "rtl/ckc_sync.sv",
    "rtl/ckc_reset_sync.sv",
    "rtl/ckc_clock_gate.sv",
    "rtl/ckc_sram_64x256.sv",
    "rtl/ckc_sram_64x28.sv",
    "rtl/ckc_prince_lane.sv",
    "rtl/ckc_mac_engine.sv",
    "rtl/ckc_syndrome.sv",
    "rtl/ckc_erasure.sv",
    "rtl/ckc_input.sv",
    "rtl/ckc_trial_queue.sv",
    "rtl/ckc_trial_sequencer.sv",
    "rtl/ckc_return_buffer.sv",
    "rtl/ckc_flow_control.sv",
    "rtl/ckc_config.sv",
    "rtl/ckc_ring.sv",
    "rtl/maracayo_ckc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maracayo_ckc_tb",
    "files": [
      "tb/ckc_tb_pkg.sv",
      "tb/maracayo_ckc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=devices",
      "+test=trials",
      "+test=starvation",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=stalls",
      "+test=overflow",
      "+test=throttle",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ckc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/maracayo_ckc_func.sdc"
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
