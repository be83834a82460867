include = "signoff/pgd_fast.limits.toml"

# Release 4.1, the 1.25 GHz speed grade in the footprint of release 3.0: the main build.
design = "design.json"
patience = 3

[vars]
back = "build/back"

[files]
synth = "build/flow/synth/pgd_top.v"
def = "$back/final/pgd_top.def"
gds = "$back/final/pgd_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pgd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pgd_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, so the RTL ties scan_out low and leaves scan_in unread"

# Resets: each pin feeds only its two-flop synchronisers, one in each clock
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, synchronised into clk and pclk with synchronous assertion and release"

# In test mode both resets bypass their synchronisers and reach the registers of
# either clock. The tester holds them still through shift and capture, so they
# change only between patterns, with the clocks stopped.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode: both resets bypass their synchronisers and are held static by the tester during shift and capture"

# Toggles and levels between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_registers.job_toggle", "u_apb.u_registers.cfg_toggle", "u_apb.u_registers.restore_toggle", "u_apb.u_registers.done_ack", "u_apb.u_registers.status_ack", "u_apb.u_clk_side.done_toggle", "u_apb.u_clk_side.busy", "u_apb.u_clk_side.cfg_ack", "u_apb.u_clk_side.restore_ack", "u_apb.u_clk_side.status_toggle"]
reason = "one-bit toggles and the busy level, each through a two-flop synchroniser"

# Held words, taken on a synchronised toggle
[[crossing]]
scheme = "qualified"
from = ["u_apb.u_registers.job_*", "u_apb.u_registers.cfg_*", "u_apb.u_registers.corr_*", "u_apb.u_clk_side.done_*", "u_apb.u_clk_side.status_*", "u_apb.u_clk_side.record_*"]
reason = "configuration, result and status words held while their toggle crosses, and captured only after it"
