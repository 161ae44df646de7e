include = "signoff/kempten_am.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/kempten_am/1_synth.v"
odb = "build/kempten_am/6_final.odb"
gds = "build/kempten_am/6_final.gds"

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "am_bank"
lef = "build/am_bank/am_bank.lef"
gds = "build/am_bank/6_final.gds"
lib = { slow = "build/am_bank/am_bank_ss_100C_1v60.lib", typical = "build/am_bank/am_bank_tt_025C_1v80.lib", fast = "build/am_bank/am_bank_ff_n40C_1v95.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kempten_am.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kempten_am.shift.sdc"]

# PORT BUDGETS
# Scan ports carry no data in functional mode; once stitched they are register
# paths, so they get the share of the period that they have in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
