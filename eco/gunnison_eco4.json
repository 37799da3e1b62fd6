{
  "top": "gunnison",
  "files": [
    "build/eco4/src/rtl/clock_gate.sv",
    "build/eco4/src/rtl/sync_2ff.sv",
    "build/eco4/src/rtl/reset_sync.sv",
    "build/eco4/src/rtl/sram_factor.sv",
    "build/eco4/src/rtl/sram_train.sv",
    "build/eco4/src/rtl/reg_port.sv",
    "build/eco4/src/rtl/reg_file.sv",
    "build/eco4/src/rtl/pixel_in.sv",
    "build/eco4/src/rtl/score_seq.sv",
    "build/eco4/src/rtl/score_lane.sv",
    "build/eco4/src/rtl/label_out.sv",
    "build/eco4/src/rtl/train_accum.sv",
    "build/eco4/src/rtl/factor_engine.sv",
    "build/eco4/src/rtl/gunnison.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "rclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gunnison_tb",
    "files": [
      "build/eco4/src/tb/gunnison_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=train +seed=4",
      "+test=rewrite +seed=5",
      "+test=resets +seed=6",
      "+test=reset_banks +seed=7",
      "+test=review +seed=8",
      "+test=flag_change +seed=10",
      "+test=reject_count +seed=11",
      "+test=read_clear +seed=12",
      "+test=reset_status +seed=13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco4/src/model/gunnison_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gunnison_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_interval_cycles",
    "claimed": 525
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
