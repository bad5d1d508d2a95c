{
  "top": "hpic_top",
  "files": [
    "rtl/hpic_pkg.sv",
    "rtl/hpic_coeff_pkg.sv",
    "rtl/hpic_apb.sv",
    "rtl/hpic_apb_regs.sv",
    "rtl/hpic_bank.sv",
    "rtl/hpic_bank_arbiter.sv",
    "rtl/hpic_bank_queue.sv",
    "rtl/hpic_cdc_handshake.sv",
    "rtl/hpic_clock_gate.sv",
    "rtl/hpic_core_regs.sv",
    "rtl/hpic_credit.sv",
    "rtl/hpic_dec_store.sv",
    "rtl/hpic_lane.sv",
    "rtl/hpic_long_code.sv",
    "rtl/hpic_metal_revision.sv",
    "rtl/hpic_part.sv",
    "rtl/hpic_part_link.sv",
    "rtl/hpic_path_list.sv",
    "rtl/hpic_path_table.sv",
    "rtl/hpic_readout.sv",
    "rtl/hpic_regen.sv",
    "rtl/hpic_reset_sync.sv",
    "rtl/hpic_sched.sv",
    "rtl/hpic_sram_1p_256x64.sv",
    "rtl/hpic_sram_1p_512x64.sv",
    "rtl/hpic_sram_2p_256x32.sv",
    "rtl/hpic_sync.sv",
    "rtl/hpic_timing.sv",
    "rtl/hpic_top.sv"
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
      "tb/hpic_tb_pkg.sv",
      "tb/hpic_tb_apb.sv",
      "tb/hpic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +then=lead_seven",
      "+test=frame +then=alias_raise",
      "+test=late +then=scale_commit",
      "+test=collide +then=revision",
      "+test=bounds +then=antenna_commit",
      "+test=swap +then=sample_timing",
      "+test=saturate_enable +then=antenna",
      "+test=resync +then=first_commit",
      "+test=reset_core +then=snapshot_void",
      "+test=reset_apb +then=antenna_reset",
      "+test=reset_mix +then=apb_reset_table,apb_reset_commit",
      "+test=status +then=lead_eight"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hpic_model.py",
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
