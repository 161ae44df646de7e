include = ["signoff/kempten_am.limits.toml", "signoff/kempten_am_common.toml"]
name = "kempten_am"
design = "build/eco/design.json"
patience = 4

# The functional ECO on the routed start, against the patched RTL
[files]
synth = "build/eco/1_synth.v"
odb = "build/kempten_am/8_func_eco.odb"
gds = "build/kempten_am/8_func_eco.gds"

[frozen]
start = "build/kempten_am/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
