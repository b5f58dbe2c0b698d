{
  "top": "fpd_part",
  "files": [
    "rtl/fpd_pkg.sv",
    "rtl/lib/fpd_sram_256x128.sv",
    "rtl/lib/fpd_sram_256x64.sv",
    "rtl/lib/fpd_clock_gate.sv",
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
    "rtl/part/fpd_xform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fpd_part_tb",
    "files": [
      "tb/fpd_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=part +part=0",
      "+test=part +part=1",
      "+test=part +part=2",
      "+test=part +part=3",
      "+test=schedule",
      "+test=abort",
      "+test=late",
      "+test=dense +part=1",
      "+test=framing +part=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fpd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/fpd_part.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
