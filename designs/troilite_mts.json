{
  "top": "troilite_mts",
  "files": [
    "rtl/mts_config_pkg.sv",
    "rtl/mts_icg.sv",
    "rtl/mts_sync.sv",
    "rtl/mts_reset_sync.sv",
    "rtl/mts_release_sync.sv",
    "rtl/mts_sram_256x128.sv",
    "rtl/mts_sram_64x256.sv",
    "rtl/mts_part_ingress.sv",
    "rtl/mts_part_history.sv",
    "rtl/mts_part_correlator.sv",
    "rtl/mts_part_scale.sv",
    "rtl/mts_part_accumulator.sv",
    "rtl/mts_part_sequencing.sv",
    "rtl/mts_part.sv",
    "rtl/mts_top_reset.sv",
    "rtl/mts_top_apb.sv",
    "rtl/mts_top_cfg_xing.sv",
    "rtl/mts_top_status_xing.sv",
    "rtl/mts_top_cfg_write.sv",
    "rtl/mts_top_seq.sv",
    "rtl/mts_top_retime.sv",
    "rtl/mts_top_round.sv",
    "rtl/mts_top_collect.sv",
    "rtl/mts_top_link.sv",
    "rtl/troilite_mts.sv"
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
      "tb/mts_ref_pkg.sv",
      "tb/troilite_mts_tb.sv"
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
      "+test=apb_reset",
      "+test=strobes,cmd_reset",
      "+test=enables,cmd_clear_reset",
      "+test=scales",
      "+test=order",
      "+test=config_idle",
      "+test=cfg_race",
      "+test=apb_reset_xing"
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