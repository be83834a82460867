# Shared constraints of pgd_top, read by each mode file after its clocks and case analysis

set clk_period  [get_property [get_clocks clk] period]
set pclk_period [get_property [get_clocks pclk] period]

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock transition
# Sign-off's clock check holds only the register clock pins, at typical. Every pin of both trees
# (buffers, gates, register and SRAM clock pins) must also stay within 60 ps at the slow corner,
# as on a production tree.
set_max_transition 60 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only and take a 10% cell derate in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_64x28}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {dec_valid dec_data[*] dec_keep[*] dec_last dec_crc_ok}]

# clk and pclk crossings
set crossing_bound [expr {min($clk_period, $pclk_period)}]

# Status words from clk are held while their toggle is synchronised into pclk, so they must settle within the faster period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# pclk samples those words cycles after the toggle, so there is no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Configuration words from pclk are held in the same way for the clk side.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# clk samples them cycles after the toggle, so there is no hold requirement.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Port groups
# Chain 15 holds the pclk flops, so its scan ports are timed to pclk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_test_inputs [get_ports [concat rst_n scan_en test_mode $clk_scan_in]]
set clk_test_outputs [get_ports $clk_scan_out]
set pclk_test_inputs [get_ports {presetn scan_in[15]}]
set pclk_test_outputs [get_ports {scan_out[15]}]

set fe_inputs [get_ports {fe_re_valid fe_re_first fe_re_data[*] fe_corr_ready llr_valid llr_first llr_last llr_data[*]}]
set fe_outputs [get_ports {fe_re_ready fe_corr_valid fe_corr_timing[*] fe_corr_freq[*] fe_corr_ssb[*] llr_ready}]
set dec_inputs [get_ports {dec_ready}]
set dec_outputs [get_ports {dec_valid dec_data[*] dec_keep[*] dec_last dec_crc_ok}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
