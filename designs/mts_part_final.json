{
  "top": "mts_part",
  "files": [
    "build/final/src/rtl/mts_config_pkg.sv",
    "build/final/src/rtl/mts_icg.sv",
    "build/final/src/rtl/mts_sram_256x128.sv",
    "build/final/src/rtl/mts_part_ingress.sv",
    "build/final/src/rtl/mts_part_history.sv",
    "build/final/src/rtl/mts_part_correlator.sv",
    "build/final/src/rtl/mts_part_scale.sv",
    "build/final/src/rtl/mts_part_accumulator.sv",
    "build/final/src/rtl/mts_part_sequencing.sv",
    "build/final/src/rtl/mts_part_correction.sv",
    "build/final/src/rtl/mts_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "troilite_mts_tb",
    "files": [
      "build/final/src/rtl/mts_sync.sv",
      "build/final/src/rtl/mts_reset_sync.sv",
      "build/final/src/rtl/mts_release_sync.sv",
      "build/final/src/rtl/mts_sram_64x256.sv",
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
      "build/final/src/rtl/troilite_mts.sv",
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
      "+test=core_reset",
      "+test=apb_reset",
      "+test=strobes",
      "+test=enables",
      "+test=scales",
      "+test=order",
      "+test=config_idle",
      "+test=coef",
      "+test=coef_commit"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/plan.rst",
  "model": "model/mts_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mts_part/config.mk",
    "sdc": [
      "constraints/mts_part.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Coded ultrasonic array processing thesis, sections 5.2.1 and 5.3.2"
    ]
  }
}
