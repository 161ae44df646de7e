include = "signoff/am_bank.limits.toml"
design = "build/eco/am_bank.json"

[files]
synth = "build/am_bank/1_synth.v"
odb = "build/am_bank/6_final.odb"
gds = "build/am_bank/6_final.gds"

# The bank's bench is the top's, which holds the SRAMs. They need only their names here.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/am_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/am_bank.shift.sdc"]

# PORT BUDGETS
# One set for all four contexts. A hop between abutting banks splits 12.10 ns
# (period less uncertainty) into 5.80 ns on each side and 0.50 ns for the channel.
[[timing.port]]
name = ["hit_in*", "hit_first_in", "wr_in*", "thru_in*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 6.3]

[[timing.port]]
name = ["rst_n", "bank_id*", "threshold*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
output_ns = [0.0, 6.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# SCAN
# The chains are stitched by location after global placement, so files.synth has none.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; scan_en low selects the functional data"
