{
  "top": "ddc_tuner",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/tuner/channel_fir.sv",
    "rtl/tuner/ddc_tuner.sv",
    "rtl/tuner/halfband1.sv",
    "rtl/tuner/halfband2.sv",
    "rtl/tuner/power_estimator.sv",
    "rtl/tuner/tap_ram.sv",
    "rtl/tuner/tuner_config.sv",
    "rtl/tuner/tuner_mixer.sv",
    "rtl/tuner/tuner_nco.sv"
  ],
  "inc": [
    "rtl/tuner"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ddc_tb",
    "files": [
      "rtl/top/agc_loop.sv",
      "rtl/top/channel_fifo.sv",
      "rtl/top/config_decoder.sv",
      "rtl/top/ddc_top.sv",
      "rtl/top/fifo_ram.sv",
      "rtl/top/output_framer.sv",
      "rtl/top/requantizer.sv",
      "rtl/top/sample_input.sv",
      "rtl/top/tuner_hub.sv",
      "tb/ddc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=agc",
      "+test=ready",
      "+test=tapsel",
      "+test=config",
      "+test=loss",
      "+test=headers",
      "+test=reset",
      "+test=reset +verilator+rand+reset+2",
      "+test=enable",
      "+test=markers",
      "+test=saturation"
    ],
    "instance": "dut.u_tuner0"
  },
  "spec": "doc/interface.rst",
  "model": "model/ddc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tuner/settings.tcl",
    "sdc": [
      "constraints/ddc_tuner.func.sdc"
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
