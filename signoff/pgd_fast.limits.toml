# Paging decoder with SSB resynchronisation, one flat ASAP7 macro: the 1.25 GHz speed grade.
# The function, bench goals, port budgets, IR-drop and macro power of signoff/pgd_compact.limits.toml,
# with the main clock at 800 ps, in the footprint of release 3.0, at the same energy a cycle.
kind = "block"
kit = "asap7"

# Ceiling on the synthesised size: twice the first plan of about 50,000 cells.
# The plan corrected after the first synthesis is about 89,000 cells at 48 lanes.
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram7_64x28 = 0.3

# Main clock at 1.25 GHz; scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Front-end RE, correction and LLR ports
[[timing.port]]
name = ["fe_*", "llr_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# Decoded data to the far-side fabric
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
load_ff = 10

# APB
[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Test and other ports in scan shift: half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Test and other ports in the functional mode, held like the front-end ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# One driver and load for every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Throughput and loop convergence, printed by the testbench
[[goal]]
figure = "bench_iteration_cycles"
max = 800

[[goal]]
figure = "bench_ssb_latency_cycles"
max = 2000

[[goal]]
figure = "bench_loop_freq_error_hz"
max = 49.999

[[goal]]
figure = "bench_loop_timing_error_samples"
max = 0.999

# The footprint of release 3.0: die 246.672 x 154.980 um (38,229.2 um2), so that the grade drops in
[[goal]]
figure = "die_width_um"
min = 246.67
max = 246.68

[[goal]]
figure = "die_height_um"
min = 154.97
max = 154.99

[[goal]]
figure = "die_area_um2"
min = 38229.0
max = 38229.5

# Workload power: the 1.0625 GHz grade's bar of 44.4 mW held as energy a cycle (41.8 pJ), at 1.25 GHz
[[goal]]
figure = "power_mw"
max = 52.2
