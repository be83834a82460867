# Scan shift mode of pgd_top

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Test pins
# scan_en stays free. On the tester it switches between shift and capture at the
# shift clock, so its network to the scan flops and the clock gates' test enables
# must meet this period and hold, and only this mode times it at sign-off.
# Resets come straight from their pins
set_case_analysis 1 [get_ports test_mode]

source constraints/pgd_common.sdc

# Ports on clk
set clk_inputs [concat $fe_inputs $dec_inputs $clk_test_inputs]
set clk_outputs [concat $fe_outputs $dec_outputs $clk_test_outputs]
set_input_delay {*}$clk_outside -max 5000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 5000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Ports on pclk
set pclk_inputs [concat $apb_inputs $pclk_test_inputs]
set pclk_outputs [concat $apb_outputs $pclk_test_outputs]
set_input_delay {*}$pclk_outside -max 5000 $pclk_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_inputs
set_output_delay {*}$pclk_outside -max 5000 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_outputs
