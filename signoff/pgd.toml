include = "signoff/pgd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/pgd_top.v"
def = "build/flow/final/pgd_top.def"
gds = "build/flow/final/pgd_top.gds"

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
