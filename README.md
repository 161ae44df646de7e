# kempten-am

kempten-am is the associative-memory road finder of a Level-1 muon trigger
ASIC in sky130hd at 80.16 MHz. It takes one hit per cycle from each of six
detector layers, maps strips to superstrips in six 1024x8 SRAMs, compares every
hit with 256 stored roads in four hardened `am_bank` partitions, and sends at
most two candidates per bunch crossing. A SEC-DED golden copy in a 512x32 SRAM
scrubs the banks continuously, a 256x32 SRAM holds the candidate words, and an
8-bit ring at 40 MHz loads the tables and registers.

![routed top after its ECO (top_eco_08)](runs/kempten_am_eco_04.png)

## Status

Release 1.0 (doc/release.rst). Neither level is signed off. The figures
below name their runs; the runs are in `runs/`, and the open items, with
their figures and causes, in `signoff/pending`.

- `am_bank` gives SIGNOFF OPEN with 26 groups passed (run bank_signoff_12,
  every group, on bank_route_08): setup +0.104 ns at ss, hold +0.047 ns at ff,
  port register skew 0.252 ns (limit 0.3), mutants, coverage, equivalence,
  LVS and IR among them. Open: drc and routing on the met3 minimum area of 481
  nets, whose patches the final stage's rerouting drops
  (runs/bank_clock_03.rst), and the record, which still holds the bank before
  the core gate.
- `kempten_am` gives SIGNOFF FAIL with 26 groups passed (run top_signoff_08,
  every group, on top_eco_08): setup +0.370 ns, hold +0.087 ns, no pin over a
  slew or capacitance limit, routing, equivalence, gate-level simulation,
  mutants, coverage and IR among them. Failed: the port register skew
  (0.656 ns against 0.5 ns about the mean arrival of the top's registers,
  whose cause is the ECO's target; kempten-am plan, Clocking), and drc and lvs
  on the bank inside it (its met3 minimum area, and no clean verdict for the
  bank). These three rows were added to `signoff/pending` after the run, which
  was not run again with them; open: `levels` and the record.
- `make signoff` from a clean checkout was started for this release and did
  not reach the top: the two fixes for the bank's met3 patches that it tried
  stopped or undid the bank's clock repair (runs/release_1_0.rst). The
  databases of the figures come from the working build, stage by stage at 8
  threads.

This round rebuilt the top's clock tree. The banks hang on a branch of their
own from the root, the builder no longer pads the top's register branches to
the banks' latency, and those branches are balanced by clkbuf_1 stages, once
on the placement estimate and once more on the extracted layout for the
top's port registers (kempten-am plan, Clocking). The bank's final stage
moves late leaves to a second gate buffer on the extracted bank, and the
top's ECO runs a second round on its own rerouted layout.

RTL freeze: the RTL was frozen at commit `c796797` with `ROADS` = 64. It was
changed once since, in commit `46335f0`, for the idle-power and
insertion-delay records (the core gate and the two gates held open). The
outline derivation is in the plan (kempten-am plan, Sizing), and both dies are
under their outline goals (bank 307,315 um2 of 309,000, top 5.501 mm2 of 5.53).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, bank | 12.475 ns, ss and ff, 5% OCV | setup +0.104 ns, hold +0.047 ns | bank_signoff_12 |
| Core clock, top | same | setup +0.370 ns, hold +0.087 ns | top_signoff_08 |
| Flat setup and hold, both levels, SPEF | >= 0 | setup +0.370 ns, hold +0.362 ns (ss), +0.047 ns (ff) | project_checks_04 |
| Port register skew, bank (sign-off) | 0.3 ns about the mean | 0.252 ns | bank_signoff_12 |
| Port register skew, top (sign-off) | 0.5 ns about the mean | 0.656 ns (0.444 ns in a trial of the same ECO on the previous top) | top_signoff_08 |
| Crossing throughput | 2 cycles | 2 cycles | bench `+test=workload`, bank_signoff_12 |
| Latency, last hit to first candidate | at most 13 cycles, equal for all banks | 10 cycles in every bank, spread 0 | project_checks_04 (RTL bench) |
| Clock insertion delay, flat | at most 6.0 ns | 5.399 ns (5.651 ns before) | project_checks_04 |
| Port register skew, top to bank | 0.2 ns (plan) | 0.728 ns (ss), 0.372 ns (ff) | project_checks_04 |
| Port register skew, bank to bank | 0.2 ns (plan) | 0.215 ns (ss), 0.101 ns (ff) | project_checks_04 |
| Bank port budgets, four contexts | >= 0 | u_bank1 `road_out[62]` -0.402 ns at ss; others +0.013 ns or more | project_checks_04 |
| Idle to full standard-cell power | at most 15% | 23.1% (13.50 / 58.45 mW, tt; 23.0% before this round, 27.8% before the core gate) | project_checks_04 |
| Static IR drop | 1.0% bank, 2.0% top | 0.007% bank, 0.343% top (fed at the met5 strap ends) | bank_signoff_12, top_signoff_08 |
| Flat utilization, placed | 45% | 45.7% | project_checks_04 |
| Bank utilization, placed | 50% | 51.0% (58.4% routed) | project_checks_04 |
| Core aspect ratio | about 1.8:1 | 1.80 | project_checks_04 |
| Channels between banks | at most 30 um | 29.44 and 29.92 um | project_checks_04 |
| Mutants caught, all and control | 85% and 70% | bank 100% and 80%, top 96.7% and 100% | bank_signoff_12, top_signoff_08 |
| Coverage | 90% lines and branches | pass at both levels | bank_signoff_12, top_signoff_08 |

The figures of the bank and the top come from the working build at commits
4396d2a (bank, stage scripts equal to those of the release) and 3ca0d9c (top,
from its tree on), built stage by stage at 8 threads.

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
    make handoff          # LEF, Liberty, netlists, SPEF, SDC and GDS of both levels, read back
    make check-selftest   # each own check on a bad input

OpenROAD runs use `THREADS` threads (default 8). Results repeat exactly only at
the same thread count. `build/` may be a link to a cache folder, and every stage
redoes itself when the content of its inputs changes.

## Known weaknesses

- Neither level is signed off (above, and `signoff/pending`).
- The bank's final stage routes only the nets its repairs touch, and the
  detailed router then writes back the untouched nets without their met3
  patches (481 nets under the minimum area). Routing the whole bank again
  keeps the patches but moves the clock stars' wires, so that the late clock
  end and a hold miss return; a second repair round on those routes stopped
  the router (DRT-0352). The top's ECO, which routes everything in its first
  round and only the touched nets in its second, kept its patches.
- `make signoff` has not run to its end from a clean checkout
  (runs/release_1_0.rst), and the top's hand-off views were not built on the
  final top; the bank's views pass their read-back against bank_signoff_12.
- Mutants that the bench leaves: top 6 (`dropped_roads_q` without reset) and
  bank control 93, 97, 104 and 106 (`write_valid` inverted or with its reset
  value inverted, `local_valid` inverted or stuck at 1 in a road's load). SBY
  proofs with abc pdr in `tests/proofs` show each of them unobservable at the
  pins. The bank proofs run on a bank with `ROADS` = 2 and a row of two banks
  with `ROADS` = 1, not at full size, and under stated assumptions on how the
  top drives the bank (bus words at least two cycles apart, no valid hit
  before every road has been written), which are argued, not proved, at the
  top. The `dropped_roads_q` proof assumes `scan_en` low.
- The top's register tree below its two scripted branches is the tree
  builder's. Around the macros it leaves level buffers far from their loads,
  and the map columns in the far west come out last once routed, so the
  top's port registers are balanced a second time by the ECO on the extracted
  layout; the tree does not balance itself.
- Both trees are balanced on the placement estimate, which reads 0.2 to 0.5 ns
  less than the extracted layout on long stars; the bank's final stage and the
  top's ECO correct the late ends on the extracted layout.
- The idle-to-full power ratio is 0.231 against 0.15 after two attempts
  (project_checks_04). The top's trunk (5.0 mW in 269 cells) and its ungated
  flops (3.4 mW) make most of the idle power; gating the top's free register
  groups in the RTL is the third attempt, not tried.
