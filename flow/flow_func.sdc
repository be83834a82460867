# Functional constraints as the layout flow reads them, with both test pins left free

source constraints/pgd_func.sdc

# Test-mode bypass into the clock gates
# With test_mode free, rst_n and test_mode also reach the gates' enables through the
# test-mode bypass, and the flow would time that at 800 ps against the gates' early clock.
# Sign-off holds test_mode at 0 in func, which removes these paths, and times them in
# shift at 10 ns, so the flow leaves their setup out. Their hold stays for repair.
set_false_path -setup -from [get_ports {rst_n test_mode}] -to [get_pins */ENA]
