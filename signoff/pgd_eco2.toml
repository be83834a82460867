include = "signoff/pgd.limits.toml"
name = "pgd_eco2"
design = "build/eco2/design.json"
patience = 3

# Release 1.2: the metal-only ECO on the routed release 1.1 layout, with the same limits

[vars]
release11 = "build/eco1/final"
eco = "build/eco2/final"

[files]
synth = "build/eco2/synth/pgd_top.v"
def = "$eco/pgd_top.def"
gds = "$eco/pgd_top.gds"

# Placement, clock tree, pins and outline of release 1.1 stay, and so do every cell, the fill and
# the layers above M4. The ECO wires only M1 to M4 and the vias V1 to V3.
[frozen]
start = "$release11/pgd_top.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]

# Four spares take the change and one returns to its ties, so no logic or fill cell is added
# or removed.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change rewires 15 nets and removes one: the two flag nets and the window net that feed the
# spares, the four nets out of them, the three decode nets that lose a load and the copy of the
# send that gains one, the two tie nets, and the two ID nets of release 1.1 with the one removed.
[[goal]]
figure = "nets_rerouted"
max = 16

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
