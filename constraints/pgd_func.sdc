# Functional mode of pgd_top

# Clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Test pins
# The layout flow sets PGD_TEST_PINS_FREE to leave both pins free, so that the
# shift paths are timed and get hold repair as well.
if {![info exists ::env(PGD_TEST_PINS_FREE)]} {
  # Scan flops capture functional data
  set_case_analysis 0 [get_ports scan_en]
  # Resets come from their synchronisers
  set_case_analysis 0 [get_ports test_mode]
}

source constraints/pgd_common.sdc

# Front-end and LLR ports
set_input_delay {*}$clk_outside -max 380 $fe_inputs
set_input_delay {*}$clk_outside -min 0 $fe_inputs
set_output_delay {*}$clk_outside -max 380 $fe_outputs
set_output_delay {*}$clk_outside -min 0 $fe_outputs

# Decoded data port
set_input_delay {*}$clk_outside -max 520 $dec_inputs
set_input_delay {*}$clk_outside -min 0 $dec_inputs
set_output_delay {*}$clk_outside -max 520 $dec_outputs
set_output_delay {*}$clk_outside -min 0 $dec_outputs

# Reset and test ports on clk
set_input_delay {*}$clk_outside -max 380 $clk_test_inputs
set_input_delay {*}$clk_outside -min 0 $clk_test_inputs
set_output_delay {*}$clk_outside -max 380 $clk_test_outputs
set_output_delay {*}$clk_outside -min 0 $clk_test_outputs

# APB
set_input_delay {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Reset and test ports on pclk
set_input_delay {*}$pclk_outside -max 380 $pclk_test_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_test_inputs
set_output_delay {*}$pclk_outside -max 380 $pclk_test_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_test_outputs
