include = "signoff/am_bank.limits.toml"
design = "designs/am_bank.json"

[files]
synth = "build/am_bank/1_synth.v"
odb = "build/am_bank/6_final.odb"
gds = "build/am_bank/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/am_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/am_bank.shift.sdc"]
