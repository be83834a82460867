rtl/pgd_pkg.sv
rtl/apb/pgd_apb.sv
rtl/apb/pgd_apb_clk_side.sv
rtl/apb/pgd_apb_registers.sv
rtl/apb/pgd_apb_window.sv
rtl/common/pgd_clock_gate.sv
rtl/common/pgd_reset_sync.sv
rtl/common/pgd_sync.sv
rtl/dec/pgd_dec_app_mem.sv
rtl/dec/pgd_dec_bg2_rom.sv
rtl/dec/pgd_dec_cn_lane.sv
rtl/dec/pgd_dec_cn_mem.sv
rtl/dec/pgd_dec_core.sv
rtl/dec/pgd_dec_early_stop.sv
rtl/dec/pgd_dec_q_slots.sv
rtl/dec/pgd_dec_qsn.sv
rtl/dec/pgd_dec_rotation.sv
rtl/dec/pgd_dec_scoreboard.sv
rtl/dec/pgd_dec_sequencer.sv
rtl/mem/pgd_sram_256x128.sv
rtl/mem/pgd_sram_64x256.sv
rtl/mem/pgd_sram_64x28.sv
rtl/page/pgd_page_check.sv
rtl/page/pgd_page_derate.sv
rtl/page/pgd_page_divider.sv
rtl/page/pgd_page_llr_input.sv
rtl/page/pgd_page_output.sv
rtl/page/pgd_pager.sv
rtl/ssb/pgd_ssb_cordic.sv
rtl/ssb/pgd_ssb_correlator.sv
rtl/ssb/pgd_ssb_divider.sv
rtl/ssb/pgd_ssb_engine.sv
rtl/ssb/pgd_ssb_estimator.sv
rtl/ssb/pgd_ssb_gold.sv
rtl/ssb/pgd_ssb_input.sv
rtl/ssb/pgd_ssb_loop.sv
rtl/pgd_top.sv
