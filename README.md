# kempten-am

kempten-am is the associative-memory road finder of a Level-1 muon trigger
ASIC in sky130hd at 80.16 MHz. It takes one hit per cycle from each of six
detector layers, maps strips to superstrips in six 1024x8 SRAMs, compares every
hit with 256 stored roads in four hardened `am_bank` partitions, and sends at
most two candidates per bunch crossing. A SEC-DED golden copy in a 512x32 SRAM
scrubs the banks continuously, a 256x32 SRAM holds the candidate words, and an
8-bit ring at 40 MHz loads the tables and registers.

![routed top after its ECO](runs/kempten_am_eco_02.png)

## Status

`am_bank` is signed off: `signoff run signoff/am_bank.toml` gives SIGNOFF PASS
(`build/signoff/am_bank`, from commit `30d7f18`, report
excerpt in `runs/am_bank_signoff.txt`).

`kempten_am` is routed to GDS, with a scripted ECO stage on the routed database,
but is **not signed off**: its full run (`build/signoff/kempten_am`, from commit
`4a17ed4`, excerpt in `runs/kempten_am_signoff.txt`) gives SIGNOFF OPEN with 29
checks passed, DRC, LVS, levels, slack, clocks, IR and mutants among them. Slew
on 331 long nets with antenna diodes (worst 1.93 ns against 0.75 ns), three
SRAM output loads (up to 30.2 fF against 27.56 fF) and the run record are open.
These items and the misses of the project's own checks stand, with their figures
and causes, in `signoff/pending`. The design as a whole is therefore not signed
off.

RTL freeze: the RTL is frozen at commit `c796797` with `ROADS` = 64. The
synthesized bank has 9,656 cells (113,757 um2), the top 7,975 cells without the
banks and SRAMs. The outline that 45% flat utilization and 1.8:1 give is a core
of 3,120.18 x 1,729.92 um (5.398 mm2) in a die of 3,140.42 x 1,751.68 um
(5.501 mm2). The derivation is in the plan (kempten-am plan, Sizing). A later
RTL change needs a reason from a report, a review or a failing test, named in
its commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, bank | 12.475 ns, ss and ff, 5% OCV | setup +0.295 ns, hold +0.052 ns | `build/signoff/am_bank` |
| Core clock, top | same | setup +0.710 ns, hold +0.027 ns, clock-pin slew 110 ps | `build/signoff/kempten_am` |
| Flat setup and hold, both levels, SPEF | >= 0 | setup +0.296 ns, hold -0.286 ns (ss), -0.198 ns (ff), top before its ECO | `runs/project_checks_01.rst` |
| Crossing throughput | 2 cycles | 2 cycles | bench `+test=workload`, `build/signoff_mut_20` |
| Latency, last hit to first candidate | at most 13 cycles, equal for all banks | 10 cycles in every bank, spread 0 | same |
| Clock insertion delay, flat | at most 6.0 ns | 6.091 ns | `runs/project_checks_01.rst` |
| Idle to full standard-cell power | at most 15% | 27.8% (17.44 / 62.70 mW, tt) | `runs/project_checks_01.rst` |
| Static IR drop | 1.0% bank, 2.0% top | 0.009% bank, 0.36% top (fed at the met5 strap ends, west and east) | `build/signoff/am_bank`, `build/signoff/kempten_am` |
| Flat utilization | 45% | 45.7% placed, 47.7% routed | `runs/project_checks_01.rst` |
| Bank utilization | 50% | 51.1% placed, 59.1% routed | `runs/project_checks_01.rst` |
| Core aspect ratio | about 1.8:1 | 1.80 | `runs/project_checks_01.rst` |
| Channels between banks | at most 30 um | 29.44 and 29.92 um | `runs/project_checks_01.rst` |
| Mutants caught, top | 85% and 70% | 28 of 30, 19 of 20 | `build/signoff/kempten_am` |
| Mutants caught, bank | 85% and 70% | 30 of 30, 15 of 20 | `build/signoff/am_bank` |
| Coverage | 90% lines and branches | 100% and 100% | `build/signoff_mut_20` |

The SRAM timing views are typical only and carry a 10% derate, so every figure
on a path through an SRAM is an estimate. The run table is `runs/runs.csv`, and
each run that decided something has a record in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, its model, the four-state check |
| `model/` | Python reference model and the generator of the bench's vector files |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks (flat timing, budgets, clocks, floorplan, power ratio) |
| `tests/` | scan shift simulation, floorplan check, four-state check, vector files |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface note, bus plan, integration notes, review table |
| `runs/` | run table, run records, pictures and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. It also needs Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module, Python
3.11 with pytest, GNU make and jq, and the sky130A PDK with `sky130_fd_sc_hd`
and the sky130 SRAM macros under `$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the four-state check, the bank flow through global
placement with its constraint, supply and floorplan checks, the top's sign-off
groups `lock`, `design`, `bench`, `mutants` and `coverage`, the bank's `lock` and
`design`, the early sign-off run of each level and the self-test of the
project's own checks.

Other targets:

    make synth            # both levels
    make bank-final       # am_bank to GDS
    make top-gds          # kempten_am to GDS
    make signoff          # both levels from a clean checkout, sign-off and own checks
    make check-selftest   # each own check on a bad input

OpenROAD runs use `THREADS` threads (default 8). Results repeat exactly only at
the same thread count. `build/` may be a link to a cache folder, and every stage
redoes itself when the content of its inputs changes.

## Known weaknesses

- Mutants that survive and are judged unobservable at the pins: top 6
  (`dropped_roads_q` without reset), 29 (the controller's arming rule) and 100
  (`local_valid` inverted), bank control 94, 96, 101, 103 and 114.
- The bench sweeps ring writes around a scrub slot but cannot prove that one
  landed inside it.
- The project's flat checks ran on the top before its ECO (`6_final`), not on
  `7_eco`.
- `make signoff` is wired but was not run end to end from a clean checkout. The
  signed-off databases were built stage by stage, partly at 4 and partly at 8
  threads.
- The top's own LEF and Liberty hand-off views are not built yet.
