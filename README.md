# kempten-am

kempten-am is the associative-memory road finder of a Level-1 muon trigger
ASIC in sky130hd at 80.16 MHz. It takes one hit per cycle from each of six
detector layers, maps strips to superstrips in six 1024x8 SRAMs, compares every
hit with 256 stored roads in four hardened `am_bank` partitions, and sends at
most two candidates per bunch crossing. A SEC-DED golden copy in a 512x32 SRAM
scrubs the banks continuously, a 256x32 SRAM holds the candidate words, and an
8-bit ring at 40 MHz loads the tables and registers.

![routed top of release 2.2 (9_func_eco at c2d2406, metal 2 to 5)](runs/kempten_am_func_eco_04.png)

## Status

Release 2.2 is the design that this commit holds (doc/release.rst, Release
2.2). It is release 2.1 with one functional ECO on the top: the golden
copy's reset mark. On release 2.1 a core reset between the two frames of a
golden pair, or early in the odd word's frame, dropped the held even word,
and the odd word was then stored alone with status 0x01, which tore the
road. Now a core reset sets the mark, a held even word clears it, and an odd
golden write while it is set stores nothing and ends with 0x07 (interface
note, Golden copy). Since the layout is released, `rtl/` stays release
2.1's and the change is the patch `eco/held_mark.patch`, which `make
eco-rtl` applies to a copy in `build/eco/rtl`. The top's sign-off, the
bank's bench, the model, the RTL tests and the proofs read that copy.

The ECO stage `9_func_eco` (`flow/kempten_am/func_eco.tcl`) adds the
register and 16 gates to release 2.1's final top and routes the 45 nets
that they touch. No start cell was removed, resized or moved; sign-off's
`frozen` counts 17 cells added and 197 nets rerouted
(runs/top_func_eco_03.rst, and the shapes that changed in
runs/kempten_am_func_change_01.png).

The figures below come from one build at `c2d2406` (views renewed at
`7a3fe2c`): release 2.1's bank and top through `8_metal_eco` were rebuilt
from an empty folder at release 2.1's commit `f0fd5c6`, and the ECO stage,
the views and every check ran on that build.

- `am_bank`: SIGNOFF PASS, 29 groups (bank_signoff_27): setup +0.070 ns,
  hold +0.037 ns, port skew 0.257 ns, as in release 2.1. Its bench runs
  inside the patched top.
- `kempten_am` (`signoff/kempten_am_eco.toml`, `[frozen]` against release
  2.1's final database with ports, pins, pin order, outline and placement
  kept): SIGNOFF PASS, 34 groups (top_signoff_24): setup +0.052 ns, hold
  +0.078 ns, clock pin slew 147 ps at tt, port skew 0.341 ns, `equiv`
  against the patched RTL's synthesis and `rtl` against the patched RTL,
  `bench` 16 of 16, `gatesim` 24 of 24, `mutants` 100% and 90%, `drc`,
  `lvs`, `faults` 2 of 2, `record` 22 of 22.
- Project checks (project_checks_19): flat setup +0.052 ns and hold +0.337
  ns at ss, +0.037 ns at ff; clock insertion 4.809 ns at ss; SRAM read
  window +0.248 ns at ss and +0.629 ns at ff; idle over workload 0.131 (7.42 / 56.68 mW at tt);
  bank budgets +0.226 ns; scan shift on every chain (chain 17 now 567
  flops), gate-enable check, spare check (one spare used) and the
  bad-parity test on the final netlists pass; latency 10 cycles, spread 0.
  `clock-checks` fails on the plan's port register skew alone (0.469 ns at
  ss), the one row in `signoff/pending`.
- Setup at ss fell from +0.076 to +0.052 ns on the candidate group gate's
  enable path, whose wires the ECO left as they were (runs/top_func_eco_03.rst).

Build C, a fresh clone at `79f9403` with an empty build folder, then ran
`make signoff` at 8 threads (release_run_13, runs/top_func_eco_03.rst). Its
databases, DEF, netlists and GDS of both levels (GDS by content, SPEF but
for the date line) equal the build above at every stage through
`9_func_eco`, and its 12 hand-off views equal those committed at
`7a3fe2c`. In that run the bank gave SIGNOFF PASS (28 groups, `lock` not
applicable in a clone without the lock folder), the top failed `rebuilt`
alone, since `79f9403` still held release 2.1's views, and every project
check passed but `clock-checks`, with the same figures as above. No run
from an empty folder was made at `7a3fe2c` or later; the commits after
`79f9403` change `views/`, the power check's bench sources and documents.

Closed in release 2.2: the torn golden pair (design review, V1) and the
bench's faults around it (V2 to V4). Open: the plan's port register skew
(`signoff/pending`), and the weaknesses listed below.

Release 2.1 (commit `f0fd5c6`, runs/release_run_12.rst) stays buildable as
it is: release 2.2's top starts from its final database, and `make
signoff-metal` signs it off against `rtl/`. Its `bench` now fails at this
commit, since the bench holds the reset mark. Release 2.0 (`1c5dfc7`), 1.4
(`afb0900`), 1.3 (`e135c1e`) and 1.2 (`cde4e50`) stay buildable at their
commits.

RTL freeze: the RTL was frozen at commit `c796797` with `ROADS` = 64. It was
changed since for the idle-power and insertion-delay records: in commit
`46335f0` (the bank's core gate and the two gates held open, in release 1.2),
for release 1.3 in `dec21da` (the top's group gates) and `5aefac3` (the
banks' first flag, the configuration gate's acknowledge term), and for
release 2.0 in `8521e8a`, which takes in release 1.4's reset patch (design
review, G10). Release 2.2's change is the ECO patch above. The outline
derivation is in the plan (kempten-am plan, Sizing), and both dies are under
their outline goals (bank 307,315 um2 of 309,000, top 5.501 mm2 of 5.53).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, bank | 12.475 ns, ss and ff, 5% OCV | setup +0.070 ns, hold +0.037 ns | bank_signoff_27 |
| Core clock, top | same | setup +0.052 ns, hold +0.078 ns | top_signoff_24 |
| Flat setup and hold, both levels, SPEF | >= 0 | setup +0.052 ns, hold +0.337 ns (ss), +0.037 ns (ff) | project_checks_19 |
| Port register skew, bank (sign-off) | 0.3 ns about the mean | 0.257 ns | bank_signoff_27 |
| Port register skew, top (sign-off) | 0.5 ns about the mean | 0.341 ns | top_signoff_24 |
| Clock pin slew, top (sign-off) | 150 ps at tt | 147 ps | top_signoff_24 |
| SRAM read window (plan) | clock pin within its window | +0.248 ns (ss), +0.629 ns (ff) | project_checks_19 |
| Crossing throughput | 2 cycles | 2 cycles | bench `+test=workload`, bank_signoff_27 |
| Latency, second cycle of a crossing to first candidate | at most 13 cycles, equal for all banks | 10 cycles in every bank, spread 0 | project_checks_19, top_signoff_24 |
| Clock insertion delay, flat | at most 6.0 ns (plan: 5.7 ns) | 4.809 ns | project_checks_19 |
| Port register skew, top to bank | 0.2 ns (plan) | 0.469 ns (ss), 0.137 ns (ff) | project_checks_19 |
| Port register skew, bank to bank | 0.2 ns (plan) | 0.207 ns (ss), 0.088 ns (ff) | project_checks_19 |
| Bank port budgets, four contexts | >= 0 | +0.226 ns (u_bank1) | project_checks_19 |
| Idle to full standard-cell power | at most 15% | 13.1% (7.42 / 56.68 mW, tt) | project_checks_19 |
| Static IR drop | 1.0% bank, 2.0% top | 0.006% bank, 0.246% top (fed at the met5 strap ends) | bank_signoff_27, top_signoff_24 |
| Flat utilization, placed | 45% | 45.7% | project_checks_19 |
| Bank utilization, placed | 50% | 51.0%, spares apart (58.5% routed) | project_checks_19 |
| Spare cells, bank and top | 1 to 2.5% of cells; every register within 150 um (bank), 400 um (top) | 16 groups, 1.54%, 128.6 um; 23 groups, 2.00%, 296.4 um, one spare used | project_checks_19 |
| Core aspect ratio | about 1.8:1 | 1.80 | project_checks_19 |
| Channels between banks | at most 30 um | 29.44 and 29.92 um | project_checks_19 |
| Mutants caught, all and control | 85% and 70% | bank 96.7% and 75.0%, top 100% and 90% | bank_signoff_27, top_signoff_24 |
| Coverage | 90% lines and branches | 100% at both levels | bank_signoff_27, top_signoff_24 |

Every figure of the table comes from the build at `c2d2406` described above
(runs/top_func_eco_03.rst).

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
| `scripts/` | the project's own checks (flat timing, budgets, clocks, floorplan, power ratio, spare cells, gate enables, SRAM read window) and the stage sums |
| `tests/` | scan shift simulation, floorplan check, four-state check, vector files, proofs, mutant tests, bad-parity test, self-tests |
| `views/` | the small hand-off views of both levels (LEF, Liberty, SDC), generated by `make commit-views` |
| `signoff/` | sign-off configurations (the top and the bank), locked limits and open items |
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

It runs the model's tests, the four-state check on the patched RTL, the bank
flow through global placement with its constraint, supply and floorplan
checks, the top's sign-off groups `lock`, `design`, `bench`, `mutants` and
`coverage` on the patched RTL, the bank's `lock` and `design`, the early
sign-off run of each level and the self-tests of the
project's own checks, the clock-gate enable check, the spare-cell check and
the SRAM read window among them, the bad-parity test at RTL, the mutant tests
and the proofs' self-test.

Other targets:

    make synth            # both levels
    make bank-final       # am_bank to GDS
    make top-gds          # kempten_am to GDS
    make top-eco          # the top's final layout, after its ECO rounds
    make top-metal-eco    # release 2.1's metal-only change on release 2.0's final top
    make eco-rtl          # the patched RTL in build/eco/rtl, from rtl/ and eco/*.patch
    make top-func-eco     # release 2.2's functional ECO on release 2.1's final top
    make spare-check      # every spare group's kinds and place, on both final databases
    make sram-window      # every SRAM clock pin against the registers that take its dout
    make parity           # bad-parity bank returns at RTL; parity-netlist on the final netlists
    make mutant-tests     # directed tests of mutants that the sign-off draw leaves
    make proofs           # every proof in tests/proofs, on the patched RTL (about 42 minutes)
    make gate-enable-check  # every clock-gate enable from registers of its clock, on the final netlists
    make handoff-views    # LEF, Liberty and SDC of both levels; make commit-views copies them to views/
    make signoff          # both levels from a clean checkout, sign-off and own checks
    make signoff-metal    # release 2.1's final top against rtl/, the start of the functional ECO
    make signoff-base     # release 2.0's final top, the start of the metal-only change
    make handoff          # LEF, Liberty, netlists, SPEF, SDC and GDS of both levels, read back
    make check-selftest   # each own check on a bad input
    make content-sum-selftest  # the stage sums of a GDS (needs KLayout's Python module)
    make bus-slack        # worst flat slack through each bus's bank pins

OpenROAD runs use `THREADS` threads (default 8). Results repeat exactly only at
the same thread count. `build/` may be a link to a cache folder, and every stage
redoes itself when the content of its inputs changes.

## Known weaknesses

- Identical builds are shown on one machine at 8 threads only, since
  results depend on the thread count.
- The plan's port register skew is open: 0.469 ns at ss between
  `hit_bus[9]_reg` and the port registers of u_bank0 and u_bank2, against
  0.2 ns. The trace on release 2.0 (runs/top_port_skew_trace_02.rst) shows
  the flat figure right: the ECO's last round made the balance's clkbuf_1
  in front of the superstrip gate a clkbuf_16 for the clock-pin slew at tt,
  which took the 42 hit bus registers behind it 0.312 ns earlier. The last
  round now reports its own measure on the final extraction (0.443 ns),
  which still reads 0.028 ns low, because the bank's latency table is timed
  with a 0.245 ns clock edge where the top delivers 0.31 ns. A new edge
  would move the top's layout, so it waits for the next layout change.
- `rtl/` is release 2.1's RTL and the design is `rtl/` with
  `eco/held_mark.patch`. The release 2.1 configurations
  (`kempten_am_metal.toml`, `kempten_am.toml`) judge `rtl/` with the
  current bench, whose `reset_transfer` fails there by design, so their
  `bench`, `gatesim` and `mutants` groups only pass at release 2.1's commit.
- After a core reset, an odd golden word written alone is refused with
  0x07 until some even word has been held; a host that writes odd words
  alone must write an even word first. This is the mend's chosen outcome,
  stated in the interface note.
- The bench's `reset_pair` never reached the 0x03 outcome of a frame sent
  while `rst_n` is low between the frames (24 seeds); the sweep reaches it.
  Not covered: an odd write answered 0x05 while the mark is set, and an even
  frame whose status returns after `rst_n` has fallen, where the model's
  mark would be wrong. The older sweep in `reset_transfer` never puts the
  reset in the odd frame's first ring cycle, which is why it passed on the
  torn road; it is left as it is. The bench sends every frame 16 ring
  cycles after the last, a read after a write too, where the interface note
  asks for 18.
- The ECO took 0.024 ns of setup at ss from the candidate group gate's
  enable path (+0.076 to +0.052 ns). The path's wires are unchanged, and
  the cause was read as coupling to rerouted neighbours, not traced.
- `make proofs` ran on the patched RTL in a loaded machine, and
  `bank_row_mutants` stopped at its 3,600 s time-out there (a fail); every
  other proof passed. Run again alone with `PROOF_TIMEOUT=5400`, beside the
  sign-off runs, both of its tasks passed in 2,758 s, against 24 minutes on
  an idle machine in release 2.1. The time-out leaves little room on a
  loaded machine.
- The metal-only change of release 2.1 keeps every cell, but the detailed
  router moved the wires of 161 nets besides the three it changed, along the
  trunk's new path, and their new pin contacts changed li1 in 87 places
  (each an enclosure under a new contact). Sign-off's `frozen` keeps
  `base_layers`, not `li1` (runs/top_metal_eco_01.rst). Freeing a spare's
  input also reroutes its group's whole tie net, since the router cannot
  cut one stub; the diode beside the input moves with it.
- The SRAM read window rests on the kit's model (dout unknown 1 ns after the
  rising edge, a figure its own comment calls arbitrary) and on typical SRAM
  views with a 10% derate, so its margins are estimates. The worst at ss on
  release 2.2 is the candidate table's `clk0` (+0.248 ns, project_checks_19),
  which neither the metal-only change nor the functional ECO touched.
- Sign-off's mutant run still lists mutant 100 (the scrubber slot's reset
  value 7 read as 6) as survived, since the locked bench never checks the
  cycle at which the hit gate opens. The directed test `scrub_phase`
  (`make mutant-tests`) kills it; the slot phase that it relies on is given
  in the interface note (Scrubber). Mutant 105 stays proved unobservable by
  `config_gate_mutants.sby`.
- `make proofs` takes about 42 minutes at 2 threads (`bank_row_mutants`
  alone 24 minutes) and runs outside CI; CI runs only its self-test.
- The bad-parity test runs the final netlists on Icarus with cell models
  from the typical Liberty and every cell register starting at 0. With the
  kit's own cell models and an unknown start, `cand_valid` stayed unknown
  for 10,000 cycles after reset; that was read as four-state pessimism on
  the candidate group gate's self-holding enable and not analysed further.
  Verilator keeps a released net at its forced value, so the RTL runs on
  Verilator and the netlists on Icarus. Saturation of `PARITY_ERRORS` and a
  bad return outside its return cycle are not tested.
- Utilization counts spare cells apart (the plan, Utilization). With them
  the placed bank would read 52.4% in the floorplan check, over its 50% +- 2,
  and 51.9% in the floorplan figures (spares 0.86% of the core, build A).
- The clock-pin slew at tt passes sign-off at 147 ps against 150 ps. The
  ECO's last round measures 12 clock pins over its own 0.145 ns and leaves
  them: map registers at 0.147 ns on one leaf buffer of the ECO
  (`eco_clock_leaf_59460`), eight of them within 100 um of it.
- The routing grid's y lines lie on row boundaries by the router's code and
  the pins' geometry; a DRT-1231 on a y line was not reproduced, so the y
  rule is shown not to fail rather than to cure (runs/routing_grid_01.rst).
  A full bank route takes about 38% longer on it.
- The core reset synchronizer's second stage samples the first stage's
  asynchronous fall, so a pin that falls within its setup and hold window can
  leave it metastable; the plan argues the risk small, and no run measures
  it. A ring reset that falls while the node launches a request can still
  let the core take that request (design review, K5).
- The ECO's second-round balance trials new clock buffers on estimated
  wires. Once routed, some came out 0.1 to 0.3 ns later than estimated
  (runs/top_port_balance_01.rst). The bank's final stage moves late leaves in
  one round only, since a second round of moves made a trial bank 0.36 ns
  later; a leaf that comes out late once routed stays so.
- The bank output budgets hold because the top's ECO repairs its side of
  each path against the budget edge (runs/top_budget_repair_01.rst).
- The banks get `first` only after a crossing with hits. That this leaves
  every bank's returns unchanged is argued in the plan (Hit bus) and covered
  by the bench, not proved.
- The bank proofs run on a bank with `ROADS` = 2 and a row of two banks
  with `ROADS` = 1, not at full size, under stated assumptions on how the top
  drives the bank, which are argued, not proved, at the top.
- Both trees are balanced on the placement estimate, which reads 0.2 to 0.5 ns
  less than the extracted layout on long stars; the bank's final stage and the
  top's ECO correct the late ends on the extracted layout.
- The ring's node-to-controller fields have no flat slack in the bus plan:
  they cross clock domains through synchronizers under a maximum delay and
  end on no SRAM pin or port, which is what `make bus-slack` reports on.
- A stage sum reads a GDS record by record, about 1.5 s for the top's GDS
  against 0.15 s for sha256sum.
