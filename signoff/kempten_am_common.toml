# MACROS
# The layout is made with run-time copies of the SRAM and bank LEFs that give
# every input 0.06 um2 of antenna gate area, which the kit's views leave out.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kempten_am/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kempten_am/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kempten_am/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "am_bank"
lef = "build/kempten_am/macros/am_bank.lef"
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
# paths. They get 20% of the period, since the bank chains start right behind
# them.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# SRAM PINS
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM view limits addr and wmask to 0.04 ns, the edge of its own table, which no cell meets; held to the SDC's 0.75 ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains 16 to 19 are stitched after global placement"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["req", "ack", "core_alive", "ring_alive"]
reason = "the ring and core handshake, with each side's reset state, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["req_command", "req_address", "req_data", "ack_data", "ack_status"]
reason = "held from before the request or acknowledge rises until it falls, and taken only after the synchronized edge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin asserts asynchronously and is released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_en holds every synchronized reset inactive during shift, so the pins reach only the synchronizer stages"

# POWER
# The chip grid feeds the top at both ends of every met5 strap, 1 um inside the
# west and east die edges. The straps are 6 um wide on a 120 um pitch, VGND
# from 30 um and VPWR from 90 um above the core's lower edge (10.88 um).
[power]
sources.VPWR = [
    ["met5", 1.00, 100.88], ["met5", 3139.42, 100.88],
    ["met5", 1.00, 220.88], ["met5", 3139.42, 220.88],
    ["met5", 1.00, 340.88], ["met5", 3139.42, 340.88],
    ["met5", 1.00, 460.88], ["met5", 3139.42, 460.88],
    ["met5", 1.00, 580.88], ["met5", 3139.42, 580.88],
    ["met5", 1.00, 700.88], ["met5", 3139.42, 700.88],
    ["met5", 1.00, 820.88], ["met5", 3139.42, 820.88],
    ["met5", 1.00, 940.88], ["met5", 3139.42, 940.88],
    ["met5", 1.00, 1060.88], ["met5", 3139.42, 1060.88],
    ["met5", 1.00, 1180.88], ["met5", 3139.42, 1180.88],
    ["met5", 1.00, 1300.88], ["met5", 3139.42, 1300.88],
    ["met5", 1.00, 1420.88], ["met5", 3139.42, 1420.88],
    ["met5", 1.00, 1540.88], ["met5", 3139.42, 1540.88],
    ["met5", 1.00, 1660.88], ["met5", 3139.42, 1660.88]]
sources.VGND = [
    ["met5", 1.00, 40.88], ["met5", 3139.42, 40.88],
    ["met5", 1.00, 160.88], ["met5", 3139.42, 160.88],
    ["met5", 1.00, 280.88], ["met5", 3139.42, 280.88],
    ["met5", 1.00, 400.88], ["met5", 3139.42, 400.88],
    ["met5", 1.00, 520.88], ["met5", 3139.42, 520.88],
    ["met5", 1.00, 640.88], ["met5", 3139.42, 640.88],
    ["met5", 1.00, 760.88], ["met5", 3139.42, 760.88],
    ["met5", 1.00, 880.88], ["met5", 3139.42, 880.88],
    ["met5", 1.00, 1000.88], ["met5", 3139.42, 1000.88],
    ["met5", 1.00, 1120.88], ["met5", 3139.42, 1120.88],
    ["met5", 1.00, 1240.88], ["met5", 3139.42, 1240.88],
    ["met5", 1.00, 1360.88], ["met5", 3139.42, 1360.88],
    ["met5", 1.00, 1480.88], ["met5", 3139.42, 1480.88],
    ["met5", 1.00, 1600.88], ["met5", 3139.42, 1600.88],
    ["met5", 1.00, 1720.88], ["met5", 3139.42, 1720.88]]
