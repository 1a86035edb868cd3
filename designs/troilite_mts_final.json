{
  "top": "troilite_mts",
  "files": [
    "build/final/src/rtl/mts_config_pkg.sv",
    "build/final/src/rtl/mts_icg.sv",
    "build/final/src/rtl/mts_sync.sv",
    "build/final/src/rtl/mts_reset_sync.sv",
    "build/final/src/rtl/mts_release_sync.sv",
    "build/final/src/rtl/mts_sram_256x128.sv",
    "build/final/src/rtl/mts_sram_64x256.sv",
    "build/final/src/rtl/mts_part_ingress.sv",
    "build/final/src/rtl/mts_part_history.sv",
    "build/final/src/rtl/mts_part_correlator.sv",
    "build/final/src/rtl/mts_part_scale.sv",
    "build/final/src/rtl/mts_part_accumulator.sv",
    "build/final/src/rtl/mts_part_sequencing.sv",
    "build/final/src/rtl/mts_part_correction.sv",
    "build/final/src/rtl/mts_part.sv",
    "build/final/src/rtl/mts_top_reset.sv",
    "build/final/src/rtl/mts_top_apb.sv",
    "build/final/src/rtl/mts_top_cfg_xing.sv",
    "build/final/src/rtl/mts_top_status_xing.sv",
    "build/final/src/rtl/mts_top_cfg_write.sv",
    "build/final/src/rtl/mts_top_seq.sv",
    "build/final/src/rtl/mts_top_retime.sv",
    "build/final/src/rtl/mts_top_round.sv",
    "build/final/src/rtl/mts_top_collect.sv",
    "build/final/src/rtl/mts_top_link.sv",
    "build/final/src/rtl/troilite_mts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "pclk",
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
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "troilite_mts_tb",
    "files": [
      "build/final/src/tb/mts_ref_pkg.sv",
      "build/final/src/tb/troilite_mts_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_order",
      "+test=link_hold",
      "+test=core_reset,short_reset,double_reset",
      "+test=apb_reset,apb_reset_xing",
      "+test=strobes,cmd_reset",
      "+test=enables,cfg_race",
      "+test=scales",
      "+test=order,cmd_clear_reset",
      "+test=config_idle",
      "+test=coef",
      "+test=coef_commit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mts_model.py",
  "macros": [
    "mts_part",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/troilite_mts/config.mk",
    "sdc": [
      "constraints/troilite_mts.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Coded ultrasonic array processing thesis, sections 5.2.1 and 5.3.2"
    ]
  }
}
