# kempten-am

kempten-am is the associative-memory road finder of a Level-1 muon trigger
ASIC in sky130hd at 80.16 MHz. It takes one hit per cycle from each of six
detector layers, maps strips to superstrips in six 1024x8 SRAMs, compares every
hit with 256 stored roads in four hardened `am_bank` partitions, and sends at
most two candidates per bunch crossing. A SEC-DED golden copy in a 512x32 SRAM
scrubs the banks continuously, and an 8-bit ring at 40 MHz loads the tables and
registers.

![placed top](runs/kempten_am_place.png)

## Status

Not signed off. Both levels are synthesized at full size (`ROADS` = 64) and
placed on their designed floorplans at the real clock. The bench passes all
eleven runs on the RTL. Clock trees, routing, GDS and the full sign-off runs are
in progress and open (see `signoff/pending` and `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock period | 12.475 ns | placed WNS +0.687 ns (top), +1.187 ns (bank), ss_100C_1v60, ideal clocks | `top_place_04`, `bank_place_06` |
| Crossing throughput | 2 cycles | 2.00 cycles | bench `+test=workload`, `build/signoff_mut_01` |
| Latency, last hit to first candidate | at most 13 cycles, equal for all banks | 10 cycles in every bank, spread 0 | same |
| Flat utilization | 45% | 43.9% at floorplan, 45.7% placed | `top_floorplan_01`, `make floorplan-figures` |
| Bank utilization | 50% | 50.6% placed | `bank_place_06` |
| Core aspect ratio | about 1.8:1 | 3120.18 x 1729.92 um, 1.80 | `top_floorplan_01` |
| Channels between banks | at most 30 um | 29.44 and 29.92 um | `top_floorplan_01` |
| Clock insertion delay | at most 6.0 ns | not measured yet | |
| Idle to full power | at most 15% | not measured yet | |
| Static IR drop | 1.0% bank, 2.0% top | not measured yet | |

Figures are from commit `011d2b7` and the runs named. The SRAM timing views are
typical only, so every figure that includes an SRAM path is an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, its model, the four-state check |
| `model/` | Python reference model and the generator of the bench's vector files |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks (flat timing, budgets, clocks, floorplan, power ratio) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface note, bus plan, integration notes, review table |
| `runs/` | run table, run records, pictures and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. It also needs Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3.11 with pytest, GNU make and jq,
and the sky130A PDK with `sky130_fd_sc_hd` and the sky130 SRAM macros under
`$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the four-state check, the bank flow through global
placement with its constraint and floorplan checks, the sign-off groups `lock`,
`design`, `bench` and `mutants`, and the early sign-off run of each level.

Other targets:

    make synth            # both levels
    make bank-place       # am_bank through placement
    make top-place        # kempten_am through placement
    make project-checks   # the project's own checks
    make check-selftest   # each own check on a bad input

`build/` may be a link to a cache folder. Every stage redoes itself when the
content of its inputs changes.
