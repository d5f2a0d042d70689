{
  "top": "sccd",
  "files": [
    "rtl/sccd_sync.sv",
    "rtl/sccd_rst_sync.sv",
    "rtl/sccd_icg.sv",
    "rtl/sccd_sram_sp.sv",
    "rtl/sccd_sram_tp.sv",
    "rtl/sccd_in.sv",
    "rtl/sccd_fstore.sv",
    "rtl/sccd_inner_transition.sv",
    "rtl/sccd_inner_apriori.sv",
    "rtl/sccd_inner_acs.sv",
    "rtl/sccd_inner_boundary.sv",
    "rtl/sccd_inner_buffer.sv",
    "rtl/sccd_inner_extrinsic.sv",
    "rtl/sccd_inner.sv",
    "rtl/sccd_qpp.sv",
    "rtl/sccd_xbar.sv",
    "rtl/sccd_outer_acs.sv",
    "rtl/sccd_outer_buffer.sv",
    "rtl/sccd_outer.sv",
    "rtl/sccd_ctrl.sv",
    "rtl/sccd_out.sv",
    "rtl/sccd_ahb.sv",
    "rtl/sccd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 8.333,  "target_ns": 8.333},
    {"port": "hclk", "period_ns": 16.667, "target_ns": 16.667}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sccd_tb",
    "files": ["tb/sccd_axis_monitor.sv", "tb/sccd_ahb_monitor.sv", "tb/sccd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=early",
      "+test=stalls +seed=11",
      "+test=stalls +seed=21",
      "+test=registers +seed=12",
      "+test=resets +seed=13",
      "+test=resets +seed=23",
      "+test=malformed +seed=14",
      "+test=extreme",
      "+test=params",
      "+test=threshold",
      "+test=resets +seed=13 +hclk_start_ns=9.5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sccd_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sccd_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
