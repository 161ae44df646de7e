# kempten-am

kempten-am is the associative-memory road finder of a Level-1 muon trigger
ASIC in sky130hd at 80.16 MHz. It takes one hit per cycle from each of six
detector layers, maps strips to superstrips in six 1024x8 SRAMs, compares every
hit with 256 stored roads in four hardened `am_bank` partitions, and sends at
most two candidates per bunch crossing. A SEC-DED golden copy in a 512x32 SRAM
scrubs the banks continuously, a 256x32 SRAM holds the candidate words, and an
8-bit ring at 40 MHz loads the tables and registers.

![routed top after its ECO (top_eco_15, release run 04)](runs/kempten_am_eco_07.png)

## Status

Release 1.2 (doc/release.rst). Both levels are signed off: `make signoff`
from a clean checkout at 8 threads gives SIGNOFF PASS for `am_bank` and for
`kempten_am` (runs/release_run_04.rst, commit `cde4e50`). Two of the
project's own checks stay open, each with its figure, its three attempts and
what limits it in `signoff/pending`: the skew between the top's registers at
the bank pins and the banks' port registers, and the idle-to-full power
ratio. The bank port budgets now pass in all four contexts.

- `am_bank`: SIGNOFF PASS, 29 groups passed (bank_signoff_18): setup
  +0.104 ns at ss, hold +0.047 ns at ff, port register skew 0.252 ns (limit
  0.3), drc, lvs, mutants, coverage, equivalence and IR among them. The bank
  is identical to release 1.0's.
- `kempten_am`: SIGNOFF PASS, 31 groups passed (top_signoff_15): setup
  +0.169 ns, hold +0.071 ns, port register skew 0.387 ns (limit 0.5), no pin
  over a slew or capacitance limit, drc and lvs with the bank's own run
  standing for its inside, IR 0.346%.
- Project checks (project_checks_11): flat timing, bank budgets (worst
  +0.183 ns, u_bank1 `road_out[62]`), insertion delay (5.356 ns), floorplan
  figures, latency and the scan shift of every chain of both levels pass.
  The port register skew top to bank (0.649 ns) and bank to bank
  (0.215 ns) and the idle ratio (0.233) fail.

Release 1.2 repairs the top's paths from the bank outputs against the banks'
output budgets in the top's ECO (the kempten-am plan, Clock gates;
runs/top_budget_repair_01.rst): each bank output is timed as if the bank
delivered at the latest edge that its budget allows, and the repair upsized five
gates of the returns' parity tree and swapped the pins of two, which took the u_bank1 return from
-0.110 to +0.183 ns against its budget. Release 1.1 had added a second
balance of the top's registers at the bank pins (runs/top_port_balance_01.rst),
and `signoff run --release` passes on both levels
(runs/top_release_bars_03.rst).

RTL freeze: the RTL was frozen at commit `c796797` with `ROADS` = 64. It was
changed once since, in commit `46335f0`, for the idle-power and
insertion-delay records (the core gate and the two gates held open). The
outline derivation is in the plan (kempten-am plan, Sizing), and both dies are
under their outline goals (bank 307,315 um2 of 309,000, top 5.501 mm2 of 5.53).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, bank | 12.475 ns, ss and ff, 5% OCV | setup +0.104 ns, hold +0.047 ns | bank_signoff_18 |
| Core clock, top | same | setup +0.169 ns, hold +0.071 ns | top_signoff_15 |
| Flat setup and hold, both levels, SPEF | >= 0 | setup +0.169 ns, hold +0.260 ns (ss), +0.047 ns (ff) | project_checks_11 |
| Port register skew, bank (sign-off) | 0.3 ns about the mean | 0.252 ns | bank_signoff_18 |
| Port register skew, top (sign-off) | 0.5 ns about the mean | 0.387 ns | top_signoff_15 |
| Slew, top (sign-off) | 0.75 ns, every pin | no pin over | top_signoff_15 |
| Crossing throughput | 2 cycles | 2 cycles | bench `+test=workload`, bank_signoff_18 |
| Latency, last hit to first candidate | at most 13 cycles, equal for all banks | 10 cycles in every bank, spread 0, on RTL and on the final netlists | project_checks_11, top_signoff_15 |
| Clock insertion delay, flat | at most 6.0 ns | 5.356 ns | project_checks_11 |
| Port register skew, top to bank | 0.2 ns (plan) | 0.649 ns (ss), 0.301 ns (ff) | project_checks_11 |
| Port register skew, bank to bank | 0.2 ns (plan) | 0.215 ns (ss), 0.101 ns (ff) | project_checks_11 |
| Bank port budgets, four contexts | >= 0 | +0.183 ns (u_bank1 `road_out[62]` at ss); u_bank3 +0.185 ns, west banks +0.416 ns | project_checks_11 |
| Idle to full standard-cell power | at most 15% | 23.3% (13.80 / 59.20 mW, tt; 18.6% in a gated trial that did not close) | project_checks_11, top_gating_01 |
| Static IR drop | 1.0% bank, 2.0% top | 0.006% bank, 0.346% top (fed at the met5 strap ends) | bank_signoff_18, top_signoff_15 |
| Flat utilization, placed | 45% | 45.7% | project_checks_11 |
| Bank utilization, placed | 50% | 51.0% (58.4% routed) | project_checks_11 |
| Core aspect ratio | about 1.8:1 | 1.80 | project_checks_11 |
| Channels between banks | at most 30 um | 29.44 and 29.92 um | project_checks_11 |
| Mutants caught, all and control | 85% and 70% | bank 100% and 80%, top 96.7% and 100% | bank_signoff_18, top_signoff_15 |
| Coverage | 90% lines and branches | 100% at both levels | bank_signoff_18, top_signoff_15 |

Every figure of the table comes from the release run at commit `cde4e50`
(runs/release_run_04.rst), a clean clone built at 8 threads. The bank's
databases and views and the top's up to its final stage are identical to
release 1.1's and 1.0's; the top's ECO stage and all after it are new.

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
    make bus-slack        # worst flat slack through each bus's bank pins

OpenROAD runs use `THREADS` threads (default 8). Results repeat exactly only at
the same thread count. `build/` may be a link to a cache folder, and every stage
redoes itself when the content of its inputs changes.

## Known weaknesses

- Two project checks are open (above, and `signoff/pending`): the skew
  between the top's registers at the bank pins and the banks' port registers
  (0.649 ns against the plan's 0.2 ns, after three attempts; the hit bus
  registers stand in seven groups 700 to 950 um (Manhattan) from the
  superstrip gate that clocks them, and a probe with clones of that gate
  beside them found the free tree in the west too late to take them into
  the banks' window, runs/top_gate_clone_01.rst) and the idle-to-full power
  ratio (0.233 against 0.15 after three attempts).
- The bank output budgets hold because the top's ECO repairs its side of
  each path against the budget edge. The top's flow before the ECO does not
  time against that edge, so a change that moves the ECO's starting point
  can leave the repair more to do; the repair only sizes and buffers, and
  in the release run it needed five upsizes and two pin swaps
  (runs/top_budget_repair_01.rst).
- The ECO's second-round balance trials new clock buffers on estimated
  wires. Once routed, some came out 0.1 to 0.3 ns later than estimated, and
  the u_bank1 return budget moved by tens of ps between trials
  (runs/top_port_balance_01.rst). The bank's final ECO route stops with
  DRT-0352 where its incremental global route finds overflow, which a bank
  built with other budgets met (runs/bank_budget_02.rst).
- The release top came out with another tree and ECO than the working
  build, but the top's flow repeats itself: rebuilt from its floorplan with
  the same inputs at 8 threads it gives an identical DEF, netlist and SPEF
  (runs/top_repro_01.rst). The working build had been made stage by stage
  with earlier scripts. In release 1.2 the ECO of the clean release run and
  that of the trial build, from identical inputs and scripts that differ
  only in how a table is read, gave the same netlist but one wire whose via
  stands 0.68 um apart, which moved one flat hold figure by 0.002 ns
  (runs/release_run_04.rst); the cause was not traced.
- The top's flow is not robust to a change of its netlist. A one-line RTL
  change of the bitmap gate's enable gave a top whose tree stage stopped on
  a builder buffer outside the core (RSZ-0086), and whose ECO then left the
  candidate output registers 1.15 ns after the mean, four candidate outputs
  without a port buffer (the ECO names the ports that need one) and clock
  pins over the slew limit (runs/release_run_02.rst).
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
  layout, one whole stage (0.25 to 0.5 ns) at a time, and its registers at
  the bank pins a third time in its second round; the tree does not balance
  itself.
- Both trees are balanced on the placement estimate, which reads 0.2 to 0.5 ns
  less than the extracted layout on long stars; the bank's final stage and the
  top's ECO correct the late ends on the extracted layout.
- The ring's node-to-controller fields have no flat slack in the bus plan:
  they cross clock domains through synchronizers under a maximum delay and
  end on no SRAM pin or port, which is what `make bus-slack` reports on.
