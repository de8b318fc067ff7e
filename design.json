{
  "top": "puw",
  "files": [
    "rtl/puw_pkg.sv",
    "rtl/puw.sv",
    "rtl/puw_ctrl.sv",
    "rtl/puw_f1_in.sv",
    "rtl/puw_f1_store.sv",
    "rtl/puw_f2_in.sv",
    "rtl/puw_icg.sv",
    "rtl/puw_match.sv",
    "rtl/puw_min_tree.sv",
    "rtl/puw_out.sv",
    "rtl/puw_regs.sv",
    "rtl/puw_rst_sync.sv",
    "rtl/puw_sad_lane.sv",
    "rtl/puw_slot_select.sv",
    "rtl/puw_sram.sv",
    "rtl/puw_stage_counter.sv",
    "rtl/puw_sync.sv",
    "rtl/puw_unwrap.sv",
    "rtl/puw_vote.sv",
    "rtl/puw_warp.sv",
    "rtl/puw_win_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "hclk",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "puw_tb",
    "files": [
      "tb/puw_tb_pkg.sv",
      "tb/puw_tb_ahb.sv",
      "tb/puw_tb_source.sv",
      "tb/puw_tb_sink.sv",
      "tb/puw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=apply_across",
      "+test=gaps",
      "+test=stalls +seed=1",
      "+test=framing",
      "+test=core_reset",
      "+test=ahb",
      "+test=short_reset",
      "+test=ahb +period_ns=8.333",
      "+test=events"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/puw_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/puw_clocks.sdc",
      "constraints/func.sdc",
      "constraints/func_test_off.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
