{
  "top": "pawpaw_scl",
  "files": [
    "build/stepb/src/rtl/pawpaw_scl.v",
    "build/stepb/src/rtl/scl_vin.v",
    "build/stepb/src/rtl/scl_split.v",
    "build/stepb/src/rtl/scl_seam.v",
    "build/stepb/src/rtl/scl_join.v",
    "build/stepb/src/rtl/scl_vout.v",
    "build/stepb/src/rtl/scl_apb.v",
    "build/stepb/src/rtl/scl_regs.v",
    "build/stepb/src/rtl/scl_sync.v",
    "build/stepb/src/rtl/scl_rst_sync.v",
    "build/stepb/src/rtl/scl_pipe.v",
    "build/stepb/src/rtl/scl_lstore.v",
    "build/stepb/src/rtl/scl_wctl.v",
    "build/stepb/src/rtl/scl_vacc.v",
    "build/stepb/src/rtl/scl_vfilt.v",
    "build/stepb/src/rtl/scl_hacc.v",
    "build/stepb/src/rtl/scl_hfilt.v",
    "build/stepb/src/rtl/scl_coef.v",
    "build/stepb/src/rtl/scl_clk_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pawpaw_scl_tb",
    "files": [
      "build/stepb/src/tb/pawpaw_scl_ref_pkg.sv",
      "build/stepb/src/tb/pawpaw_scl_tb.sv"
    ],
    "inc": [
      "build/stepb/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=downscale +seed=2",
      "+test=stalls +seed=3",
      "+test=seam +seed=4 +then=rounding",
      "+test=frames +seed=5",
      "+test=edges +seed=6",
      "+test=resets +seed=7",
      "+test=apb_resets +seed=8",
      "+test=marks +seed=9",
      "+test=registers +seed=10 +then=underrun",
      "+test=stalls +seed=120",
      "+test=mixed +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/stepb/src/model/scaler.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "scl_pipe"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pawpaw_scl/config.mk",
    "sdc": [
      "constraints/pawpaw_scl.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
