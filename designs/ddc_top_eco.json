{
  "top": "ddc_top",
  "files": [
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/tuner/channel_fir.sv",
    "build/eco/src/rtl/tuner/ddc_tuner.sv",
    "build/eco/src/rtl/tuner/halfband1.sv",
    "build/eco/src/rtl/tuner/halfband2.sv",
    "build/eco/src/rtl/tuner/power_estimator.sv",
    "build/eco/src/rtl/tuner/tap_ram.sv",
    "build/eco/src/rtl/tuner/tuner_config.sv",
    "build/eco/src/rtl/tuner/tuner_mixer.sv",
    "build/eco/src/rtl/tuner/tuner_nco.sv",
    "build/eco/src/rtl/top/agc_loop.sv",
    "build/eco/src/rtl/top/channel_fifo.sv",
    "build/eco/src/rtl/top/config_decoder.sv",
    "build/eco/src/rtl/top/ddc_top.sv",
    "build/eco/src/rtl/top/fifo_ram.sv",
    "build/eco/src/rtl/top/output_framer.sv",
    "build/eco/src/rtl/top/requantizer.sv",
    "build/eco/src/rtl/top/sample_input.sv",
    "build/eco/src/rtl/top/tuner_hub.sv"
  ],
  "inc": [
    "build/eco/src/rtl/tuner"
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
      "build/eco/src/tb/ddc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=agc",
      "+test=ready",
      "+test=tapsel",
      "+test=config+pairs",
      "+test=loss",
      "+test=headers",
      "+test=reset",
      "+test=reset +verilator+rand+reset+2",
      "+test=enable",
      "+test=markers",
      "+test=saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/ddc_model.py",
  "macros": [
    "ddc_tuner",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/ddc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
