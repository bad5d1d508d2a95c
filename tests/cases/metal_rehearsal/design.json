{
  "top": "hpic_top",
  "files": [
    "build/metal_rehearsal/src/rtl/hpic_pkg.sv",
    "build/metal_rehearsal/src/rtl/hpic_coeff_pkg.sv",
    "build/metal_rehearsal/src/rtl/hpic_apb.sv",
    "build/metal_rehearsal/src/rtl/hpic_apb_regs.sv",
    "build/metal_rehearsal/src/rtl/hpic_bank.sv",
    "build/metal_rehearsal/src/rtl/hpic_bank_arbiter.sv",
    "build/metal_rehearsal/src/rtl/hpic_bank_queue.sv",
    "build/metal_rehearsal/src/rtl/hpic_cdc_handshake.sv",
    "build/metal_rehearsal/src/rtl/hpic_clock_gate.sv",
    "build/metal_rehearsal/src/rtl/hpic_core_regs.sv",
    "build/metal_rehearsal/src/rtl/hpic_credit.sv",
    "build/metal_rehearsal/src/rtl/hpic_dec_store.sv",
    "build/metal_rehearsal/src/rtl/hpic_lane.sv",
    "build/metal_rehearsal/src/rtl/hpic_long_code.sv",
    "build/metal_rehearsal/src/rtl/hpic_metal_revision.sv",
    "build/metal_rehearsal/src/rtl/hpic_part.sv",
    "build/metal_rehearsal/src/rtl/hpic_part_link.sv",
    "build/metal_rehearsal/src/rtl/hpic_path_list.sv",
    "build/metal_rehearsal/src/rtl/hpic_path_table.sv",
    "build/metal_rehearsal/src/rtl/hpic_readout.sv",
    "build/metal_rehearsal/src/rtl/hpic_regen.sv",
    "build/metal_rehearsal/src/rtl/hpic_reset_sync.sv",
    "build/metal_rehearsal/src/rtl/hpic_sched.sv",
    "build/metal_rehearsal/src/rtl/hpic_sram_1p_256x64.sv",
    "build/metal_rehearsal/src/rtl/hpic_sram_1p_512x64.sv",
    "build/metal_rehearsal/src/rtl/hpic_sram_2p_256x32.sv",
    "build/metal_rehearsal/src/rtl/hpic_sync.sv",
    "build/metal_rehearsal/src/rtl/hpic_timing.sv",
    "build/metal_rehearsal/src/rtl/hpic_top.sv"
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
      "build/metal_rehearsal/src/tb/hpic_tb_pkg.sv",
      "build/metal_rehearsal/src/tb/hpic_tb_apb.sv",
      "build/metal_rehearsal/src/tb/hpic_tb.sv"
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
