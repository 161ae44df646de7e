include = ["signoff/kempten_am.limits.toml", "signoff/kempten_am_common.toml"]
design = "design.json"
patience = 4

# The routed start of the functional ECO, from the released RTL
[files]
synth = "build/kempten_am/1_synth.v"
odb = "build/kempten_am/7_eco.odb"
gds = "build/kempten_am/7_eco.gds"
