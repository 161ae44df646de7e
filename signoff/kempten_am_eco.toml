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

# TARGETS OF THE ECO
# The change adds cells and wires only: no start cell is removed, resized or
# moved.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# COMMITTED VIEWS
# The small hand-off views of both levels, as make commit-views copied them
# from a clean build. A rebuild must give the same.
[[rebuilt]]
committed = "views/am_bank/*.lef"
built = "build/handoff/am_bank/*.lef"

[[rebuilt]]
committed = "views/am_bank/*.lib"
built = "build/handoff/am_bank/*.lib"

[[rebuilt]]
committed = "views/am_bank/*.sdc"
built = "build/handoff/am_bank/*.sdc"

[[rebuilt]]
committed = "views/kempten_am/*.lef"
built = "build/handoff/kempten_am/*.lef"

[[rebuilt]]
committed = "views/kempten_am/*.lib"
built = "build/handoff/kempten_am/*.lib"

[[rebuilt]]
committed = "views/kempten_am/*.sdc"
built = "build/handoff/kempten_am/*.sdc"

# PROJECT CHECKS
# The clock-gate enable check must fail on the start's netlist, whose reset
# synchronizers clear both stages at once.
[[fault]]
name = "asynchronous_reset_at_gate_enables"
build = "cp build/kempten_am/7_eco.v build/kempten_am/8_func_eco.v"
command = "make gate-enable-check"
says = "FINDING"
needs = ["build/kempten_am/7_eco.v", "build/kempten_am/8_func_eco.v", "build/am_bank/6_final.v"]
