{
  "top": "hpic_top",
  "files": [
    "build/eco/src/rtl/hpic_pkg.sv",
    "build/eco/src/rtl/hpic_coeff_pkg.sv",
    "build/eco/src/rtl/hpic_apb.sv",
    "build/eco/src/rtl/hpic_apb_regs.sv",
    "build/eco/src/rtl/hpic_bank.sv",
    "build/eco/src/rtl/hpic_bank_arbiter.sv",
    "build/eco/src/rtl/hpic_bank_queue.sv",
    "build/eco/src/rtl/hpic_cdc_handshake.sv",
    "build/eco/src/rtl/hpic_clock_gate.sv",
    "build/eco/src/rtl/hpic_core_regs.sv",
    "build/eco/src/rtl/hpic_credit.sv",
    "build/eco/src/rtl/hpic_dec_store.sv",
    "build/eco/src/rtl/hpic_lane.sv",
    "build/eco/src/rtl/hpic_long_code.sv",
    "build/eco/src/rtl/hpic_part.sv",
    "build/eco/src/rtl/hpic_part_link.sv",
    "build/eco/src/rtl/hpic_path_list.sv",
    "build/eco/src/rtl/hpic_path_table.sv",
    "build/eco/src/rtl/hpic_readout.sv",
    "build/eco/src/rtl/hpic_regen.sv",
    "build/eco/src/rtl/hpic_reset_sync.sv",
    "build/eco/src/rtl/hpic_sched.sv",
    "build/eco/src/rtl/hpic_sram_1p_256x64.sv",
    "build/eco/src/rtl/hpic_sram_1p_512x64.sv",
    "build/eco/src/rtl/hpic_sram_2p_256x32.sv",
    "build/eco/src/rtl/hpic_sync.sv",
    "build/eco/src/rtl/hpic_timing.sv",
    "build/eco/src/rtl/hpic_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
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
    "top": "hpic_tb",
    "files": [
      "build/eco/src/tb/hpic_tb_pkg.sv",
      "build/eco/src/tb/hpic_tb_apb.sv",
      "build/eco/src/tb/hpic_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases/",
      "+test=frame +cases=build/eco/src/tests/cases/",
      "+test=late +cases=build/eco/src/tests/cases/",
      "+test=collide +cases=build/eco/src/tests/cases/",
      "+test=bounds +then=antenna_commit +cases=build/eco/src/tests/cases/",
      "+test=swap +cases=build/eco/src/tests/cases/",
      "+test=saturate_enable +then=antenna +cases=build/eco/src/tests/cases/",
      "+test=resync +cases=build/eco/src/tests/cases/",
      "+test=reset_core +cases=build/eco/src/tests/cases/",
      "+test=reset_apb +then=antenna_reset +cases=build/eco/src/tests/cases/",
      "+test=reset_mix +cases=build/eco/src/tests/cases/",
      "+test=status +cases=build/eco/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/hpic_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "hpic_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hpic_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_chip",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
