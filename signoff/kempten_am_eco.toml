include = ["signoff/kempten_am.limits.toml", "signoff/kempten_am_common.toml"]
name = "kempten_am"
design = "build/eco/design.json"
patience = 4

# The golden copy's reset mark as a functional ECO on the metal-only
# change's database (8_metal_eco), against the patched RTL.
[files]
synth = "build/eco/1_synth.v"
odb = "build/kempten_am/9_func_eco.odb"
gds = "build/kempten_am/9_func_eco.gds"

[frozen]
start = "build/kempten_am/8_metal_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the reset mark adds a register and its gates beside the configuration registers"

# TARGETS OF THE ECO
# Cells and wires are added only: no start cell is removed, resized or moved.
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
# The clock-gate enable check must fail on netlists whose gate enables take a
# reset pin through logic alone.
[[fault]]
name = "asynchronous_reset_at_gate_enables"
build = "cp tests/gate_enable/bad_top.v build/kempten_am/9_func_eco.v && cp tests/gate_enable/bad_part.v build/am_bank/6_final.v"
command = "make gate-enable-check"
says = "FINDING"
needs = ["build/kempten_am/9_func_eco.v", "build/am_bank/6_final.v"]

# The spare check must fail on a final bank in which one spare input has lost its tie.
[[fault]]
name = "spare_input_untied"
build = "env IN=build/am_bank/6_final.odb OUT=build/am_bank/6_final.odb FAULT=tie openroad -no_init -no_splash -exit tests/spares/damage.tcl"
command = "make spare-check"
says = "spare_00_nand/A is on no net"
needs = ["build/am_bank/6_final.odb", "build/kempten_am/9_func_eco.odb"]
