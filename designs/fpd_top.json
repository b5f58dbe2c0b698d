{
  "top": "fpd_top",
  "files": [
    "rtl/fpd_pkg.sv",
    "rtl/lib/fpd_sram_256x128.sv",
    "rtl/lib/fpd_sram_256x64.sv",
    "rtl/lib/fpd_clock_gate.sv",
    "rtl/lib/fpd_sync.sv",
    "rtl/part/fpd_cmul.sv",
    "rtl/part/fpd_collect.sv",
    "rtl/part/fpd_cov.sv",
    "rtl/part/fpd_cov_mem.sv",
    "rtl/part/fpd_csa4.sv",
    "rtl/part/fpd_ingress.sv",
    "rtl/part/fpd_lane.sv",
    "rtl/part/fpd_part.sv",
    "rtl/part/fpd_rsqrt_seed.sv",
    "rtl/part/fpd_seq.sv",
    "rtl/part/fpd_tone_mem.sv",
    "rtl/part/fpd_twiddle.sv",
    "rtl/part/fpd_twiddle_table.sv",
    "rtl/part/fpd_whiten.sv",
    "rtl/part/fpd_whiten_bank.sv",
    "rtl/part/fpd_whiten_chol.sv",
    "rtl/part/fpd_whiten_fwd.sv",
    "rtl/part/fpd_whiten_lane.sv",
    "rtl/part/fpd_xform.sv",
    "rtl/top/fpd_ahb_regs.sv",
    "rtl/top/fpd_backend.sv",
    "rtl/top/fpd_cfar.sv",
    "rtl/top/fpd_combiner.sv",
    "rtl/top/fpd_divider.sv",
    "rtl/top/fpd_fh_rx.sv",
    "rtl/top/fpd_image_receive.sv",
    "rtl/top/fpd_image_send.sv",
    "rtl/top/fpd_occ_ctrl.sv",
    "rtl/top/fpd_occ_station.sv",
    "rtl/top/fpd_pick.sv",
    "rtl/top/fpd_power.sv",
    "rtl/top/fpd_profile_mem.sv",
    "rtl/top/fpd_report_tx.sv",
    "rtl/top/fpd_ret_station.sv",
    "rtl/top/fpd_tone_router.sv",
    "rtl/top/fpd_tone_station.sv",
    "rtl/top/fpd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fpd_tb",
    "files": [
      "tb/fpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=resets_min",
      "+test=config_during_transform",
      "+test=malformed",
      "+test=edges",
      "+test=degenerate",
      "+test=pick",
      "+test=quiet",
      "+test=reset_ports"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fpd_model.py",
  "macros": [
    "fpd_part",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/fpd_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
