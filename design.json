{
  "top": "pgd_top",
  "files": [
    "rtl/pgd_pkg.sv",
    "rtl/apb/pgd_apb.sv",
    "rtl/apb/pgd_apb_clk_side.sv",
    "rtl/apb/pgd_apb_registers.sv",
    "rtl/apb/pgd_apb_window.sv",
    "rtl/common/pgd_clock_gate.sv",
    "rtl/common/pgd_reset_sync.sv",
    "rtl/common/pgd_sync.sv",
    "rtl/dec/pgd_dec_app_mem.sv",
    "rtl/dec/pgd_dec_bg2_rom.sv",
    "rtl/dec/pgd_dec_cn_lane.sv",
    "rtl/dec/pgd_dec_cn_mem.sv",
    "rtl/dec/pgd_dec_core.sv",
    "rtl/dec/pgd_dec_early_stop.sv",
    "rtl/dec/pgd_dec_q_slots.sv",
    "rtl/dec/pgd_dec_qsn.sv",
    "rtl/dec/pgd_dec_rotation.sv",
    "rtl/dec/pgd_dec_scoreboard.sv",
    "rtl/dec/pgd_dec_sequencer.sv",
    "rtl/mem/pgd_sram_256x128.sv",
    "rtl/mem/pgd_sram_64x256.sv",
    "rtl/mem/pgd_sram_64x28.sv",
    "rtl/page/pgd_page_check.sv",
    "rtl/page/pgd_page_derate.sv",
    "rtl/page/pgd_page_divider.sv",
    "rtl/page/pgd_page_llr_input.sv",
    "rtl/page/pgd_page_output.sv",
    "rtl/page/pgd_pager.sv",
    "rtl/ssb/pgd_ssb_cordic.sv",
    "rtl/ssb/pgd_ssb_correlator.sv",
    "rtl/ssb/pgd_ssb_divider.sv",
    "rtl/ssb/pgd_ssb_engine.sv",
    "rtl/ssb/pgd_ssb_estimator.sv",
    "rtl/ssb/pgd_ssb_gold.sv",
    "rtl/ssb/pgd_ssb_input.sv",
    "rtl/ssb/pgd_ssb_loop.sv",
    "rtl/pgd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "pgd_tb",
    "files": [
      "tb/pgd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=ssb_cases",
      "+test=paging +seed=1",
      "+test=registers",
      "+test=llr_framing",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_sweep",
      "+test=backpressure +seed=2",
      "+test=reset_corr"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/*.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pgd_func.sdc",
      "constraints/pgd_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "TS 38.211",
      "TS 38.212"
    ]
  }
}
