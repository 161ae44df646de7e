include = ["signoff/kempten_am.limits.toml", "signoff/kempten_am_common.toml"]
# The routed start keeps a record of its own: under the final top's name it
# shared that top's pending list and record, and once the final top's figures
# were recorded it failed on the excepted endpoints that the functional ECO
# changes (540 against 536, release run 09).
name = "kempten_am_start"
design = "design.json"
patience = 4

# The routed start of the functional ECO, from the released RTL
[files]
synth = "build/kempten_am/1_synth.v"
odb = "build/kempten_am/7_eco.odb"
gds = "build/kempten_am/7_eco.gds"
