# kempten-am

kempten-am is the associative-memory road finder of a Level-1 muon trigger
ASIC in sky130hd at 80.16 MHz. It takes one hit per cycle from each of six
detector layers, maps strips to superstrips in six 1024x8 SRAMs, compares every
hit with 256 stored roads in four hardened `am_bank` partitions, and sends at
most two candidates per bunch crossing. A SEC-DED golden copy in a 512x32 SRAM
scrubs the banks continuously, a 256x32 SRAM holds the candidate words, and an
8-bit ring at 40 MHz loads the tables and registers.

![routed top of release 2.4 (9_func_eco of build C at 06d1a6f, metal 2 to 5)](runs/kempten_am_func_eco_06.png)

## Status

Release 2.4 is the design that this commit holds (doc/release.rst, Release
2.4), signed off on build C of release run 15 (runs/release_run_15.rst). It
is release 2.3 with both layouts rebuilt; its RTL, patch and constraints
are release 2.3's. The flow changes:

- the bank's GDS is streamed with the kit's layer map, so every block pin
  lies on drawn metal, and `make pin-purpose` checks both final GDS with the
  kit's deck (design review, W4; runs/pin_purpose_01.rst);
- the bank's final stage balances its port registers against their median
  (W5; runs/bank_port_skew_01.rst);
- the top's copy of the bank abstract gives each input pin the gate area
  behind it less the share of the antenna rule that the bank's own metal
  takes, with no credit for the bank's diodes (W6; runs/antenna_02.rst);
- the ECO's last round mends every clock net over the tt slew limit that it
  used to leave, by a stronger driver or a twin of it (W7);
- the functional ECO feeds new loads of a distant start register through a
  buffer beside it (W8);
- the bank's port tables were timed with the top's 0.30 ns clock edge and
  set back to 0.245 ns (`746f925`, `fb5f799`): on build A's layout the ECO
  then left the registers at the bank pins up to 0.216 ns off their windows.

The figures below come from build C: the bank from an empty folder at
`535915a` (build A's bank; its flow is unchanged since), the top from
synthesis at `fb5f799` through `7_eco` and `8_metal_eco`, `9_func_eco` and
the views again at `06d1a6f`, and `make signoff` at 8 threads on that build
at `06d1a6f` with the views renewed: every step passed.

- `am_bank`: SIGNOFF PASS, 29 groups (bank_signoff_30): setup +0.178 ns,
  hold +0.032 ns, port skew 0.240 ns, clock pin slew 126 ps.
- `kempten_am` (`signoff/kempten_am_eco.toml`): SIGNOFF PASS, 34 groups
  (top_signoff_30): setup +0.142 ns, hold +0.071 ns, clock pin slew 135 ps
  at tt, port skew 0.366 ns, `rebuilt` against the renewed views, `drc`,
  `lvs`, `antenna`, `bench`, `gatesim` 24 of 24, `mutants` 100% and 90%,
  `record`.
- GDS checks (`make antenna-gds`, `make pin-purpose`, antenna_gds_05): no
  net over the antenna limit in the bank, the top as drawn or with pins
  merged; no pin shape off drawn metal at either level.
- Project checks (project_checks_23): flat setup +0.142 ns and hold +0.328
  ns at ss, +0.032 ns at ff; clock insertion 4.564 ns; port register skew
  0.173 ns top to bank and 0.075 ns bank to bank at ss (0.135 and 0.061 ns
  at ff), within the plan's 0.2 ns, so `signoff/pending` has no row; SRAM
  read window +0.234 ns at ss and +0.634 ns at ff; idle over workload 0.129
  (7.35 / 56.90 mW at tt); bank budgets +0.275 ns; scan shift, gate-enable
  check (419 gates), spare check (two spares used) and the bad-parity test
  on the final netlists pass; latency 10 cycles, spread 0.

CI (`.ci/run` in a fresh clone with an empty HOME) passed at `fb5f799` and
at `06d1a6f`; the commits after it change documents and views only.
`make handoff` was not run on build C. Build A (the top at `40b7f33`)
failed the GDS antenna check on one net into a bank pin, and build C at
`fb5f799` failed the top's `electrical` on a net that the functional ECO
lengthened; both are in release run 15. No second build from an empty
folder was made for release 2.4.

Closed in release 2.4: the bank's block pins on drawn metal (W4), the bank
to bank and top to bank port register skew of the plan, the antenna rule at
the bank pins (W6), and the clock pin slew at tt. Open: the weaknesses
listed below.

Release 2.3 (`b80af54`) stays buildable as it is, with its views at that
commit. Release 2.2 (commit `2d33efe`) stays buildable as it is, with its antenna
faults. Release 2.1 (`f0fd5c6`, runs/release_run_12.rst), 2.0 (`1c5dfc7`),
1.4 (`afb0900`), 1.3 (`e135c1e`) and 1.2 (`cde4e50`) stay buildable at
their commits. `make signoff-metal` and `make signoff-base` judge this
build's `8_metal_eco` and `7_eco` against `rtl/`; their `bench`, `gatesim`
and `mutants` groups fail there by design, since the bench holds the reset
mark.

RTL freeze: the RTL was frozen at commit `c796797` with `ROADS` = 64. It was
changed since for the idle-power and insertion-delay records: in commit
`46335f0` (the bank's core gate and the two gates held open, in release 1.2),
for release 1.3 in `dec21da` (the top's group gates) and `5aefac3` (the
banks' first flag, the configuration gate's acknowledge term), and for
release 2.0 in `8521e8a`, which takes in release 1.4's reset patch (design
review, G10). Release 2.2's change is the ECO patch above; releases 2.3
and 2.4 change no RTL. The outline derivation is in the plan (kempten-am plan,
Sizing), and both dies are under their outline goals (bank 307,315 um2 of
309,000, top 5.501 mm2 of 5.53).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, bank | 12.475 ns, ss and ff, 5% OCV | setup +0.178 ns, hold +0.032 ns | bank_signoff_30 |
| Core clock, top | same | setup +0.142 ns, hold +0.071 ns | top_signoff_30 |
| Flat setup and hold, both levels, SPEF | >= 0 | setup +0.142 ns, hold +0.328 ns (ss), +0.032 ns (ff) | project_checks_23 |
| Port register skew, bank (sign-off) | 0.3 ns about the mean | 0.240 ns | bank_signoff_30 |
| Port register skew, top (sign-off) | 0.5 ns about the mean | 0.366 ns | top_signoff_30 |
| Clock pin slew, top (sign-off) | 150 ps at tt | 135 ps | top_signoff_30 |
| Antenna rule on the streamed GDS | kit's side-area ratio | 0 nets over at both levels | antenna_gds_05 |
| Pin shapes on drawn metal | none off it | 0 at both levels | release_run_15 (pin-purpose) |
| SRAM read window (plan) | clock pin within its window | +0.234 ns (ss), +0.634 ns (ff) | project_checks_23 |
| Crossing throughput | 2 cycles | 2 cycles | bench `+test=workload`, bank_signoff_30 |
| Latency, second cycle of a crossing to first candidate | at most 13 cycles, equal for all banks | 10 cycles in every bank, spread 0 | project_checks_23, top_signoff_30 |
| Clock insertion delay, flat | at most 6.0 ns (plan: 5.7 ns) | 4.564 ns | project_checks_23 |
| Port register skew, top to bank | 0.2 ns (plan) | 0.173 ns (ss), 0.135 ns (ff) | project_checks_23 |
| Port register skew, bank to bank | 0.2 ns (plan) | 0.075 ns (ss), 0.061 ns (ff) | project_checks_23 |
| Bank port budgets, four contexts | >= 0 | +0.275 ns (u_bank3) | project_checks_23 |
| Idle to full standard-cell power | at most 15% | 12.9% (7.35 / 56.90 mW, tt) | project_checks_23 |
| Static IR drop | 1.0% bank, 2.0% top | 0.0053% bank, 0.246% top (fed at the met5 strap ends) | bank_signoff_30, top_signoff_30 |
| Flat utilization, placed | 45% | 45.7% | project_checks_23 |
| Bank utilization, placed | 50% | 51.0%, spares apart (59.3% routed) | project_checks_23 |
| Spare cells, bank and top | 1 to 2.5% of cells; every register within 150 um (bank), 400 um (top) | 16 groups, 1.46%, 128.6 um; 23 groups, 1.71%, 298.9 um, two spares used | project_checks_23 |
| Core aspect ratio | about 1.8:1 | 1.80 | project_checks_23 |
| Channels between banks | at most 30 um | 29.44 and 29.92 um | project_checks_23 |
| Mutants caught, all and control | 85% and 70% | bank 96.7% and 75.0%, top 100% and 90% | bank_signoff_30, top_signoff_30 |
| Coverage | 90% lines and branches | 100% at both levels | bank_signoff_30, top_signoff_30 |

Every figure of the table comes from build C of release run 15, described
above.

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
| `scripts/` | the project's own checks (flat timing, budgets, clocks, floorplan, power ratio, spare cells, gate enables, SRAM read window, antenna rule and pin purposes on the GDS) and the stage sums |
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
the SRAM read window among them, the bad-parity test at RTL, the mutant tests,
the proofs' self-test, the self-test of the GDS antenna check and that of
the pin-purpose check.

Other targets:

    make synth            # both levels
    make bank-final       # am_bank to GDS
    make top-gds          # kempten_am to GDS
    make top-eco          # the top's final layout, after its ECO rounds
    make top-metal-eco    # the metal-only change (8_metal_eco) on the top's 7_eco
    make eco-rtl          # the patched RTL in build/eco/rtl, from rtl/ and eco/*.patch
    make top-func-eco     # the functional ECO (9_func_eco) on the top's 8_metal_eco
    make spare-check      # every spare group's kinds and place, on both final databases
    make antenna-gds      # the kit's antenna rule on both streamed layouts, macros' contents included
    make antenna-gds-selftest  # the antenna check on small layouts written at run time
    make pin-purpose      # the kit's deck for pin shapes off drawn metal, on both final GDS
    make pin-purpose-selftest  # that check on small layouts written at run time
    make sram-window      # every SRAM clock pin against the registers that take its dout
    make parity           # bad-parity bank returns at RTL; parity-netlist on the final netlists
    make mutant-tests     # directed tests of mutants that the sign-off draw leaves
    make proofs           # every proof in tests/proofs, on the patched RTL (about 42 minutes)
    make gate-enable-check  # every clock-gate enable from registers of its clock, on the final netlists
    make handoff-views    # LEF, Liberty and SDC of both levels; make commit-views copies them to views/
    make signoff          # both levels from a clean checkout, sign-off and own checks
    make signoff-metal    # 8_metal_eco against rtl/, the start of the functional ECO
    make signoff-base     # 7_eco against rtl/, the start of the metal-only change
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
- The plan's port register skew was met on builds A and C of release run 15
  (0.175 and 0.173 ns top to bank, 0.070 and 0.075 ns bank to bank at ss,
  project_checks_21 and project_checks_23),
  but the top's balance leaves a register up to 0.17 ns off its window by
  its own rule, and the figure moves with the layout: the ECO's own measure
  read 0.174 ns on build A, 0.216 ns on build B (build A's layout with the
  bank tables timed at 0.30 ns) and 0.216 ns on build C. The bank's tables
  are timed with a 0.245 ns clock edge where the top delivers 0.30 ns
  (7_eco_timing.txt of builds A and C); the correction was tried on build B
  and set back, so the ECO's windows stand about 0.03 ns early.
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
- The functional ECO takes setup at ss from the paths near its changes: on
  release 2.2 0.024 ns from the candidate group gate's enable path (+0.076
  to +0.052 ns), read as coupling to rerouted neighbours and not traced; on
  release 2.3 0.014 ns (+0.125 ns in `8_metal_eco`'s own report, +0.111 ns
  at sign-off), where the worst path again ends at that gate's enable
  (`u_cand.u_find_a.g_rest[1].below_reg` to `u_cand.u_group_gate.u_cell/GATE`,
  handoff_12); the cause was not traced.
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
  cut one stub. Since release 2.3 the change also takes the group's spare
  inverter as an antenna load on the trunk (design review, W3); its output
  is open and it switches with the clock, a load of 0.495 um2 of gate whose
  power was not measured apart.
- The SRAM read window rests on the kit's model (dout unknown 1 ns after the
  rising edge, a figure its own comment calls arbitrary) and on typical SRAM
  views with a 10% derate, so its margins are estimates. The worst at ss on
  release 2.3 is the golden copy's `clk0` against `u_config.gold_read[1]_reg`
  (+0.288 ns, project_checks_20), the pin that the metal-only change delays.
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
- The top's copy of the bank abstract counts all of a pin's net metal
  inside the bank on each layer, an upper bound of the cluster that the
  streamed layout joins to the top's wire, and never goes below a tenth of
  the gate area: 31 of the bank's 178 inputs stand at that floor, where a
  top wire without a diode may take 40 times the gate area of side area.
  Only `make antenna-gds` measures the real clusters. The installed router
  does not read `ANTENNAPARTIALMETALSIDEAREA` on a macro pin, which would
  carry the bank's metal exactly. The floor pins drew diodes: build C's
  final top carries 5,289 diode instances, build A's 3,650
  (runs/antenna_02.rst).
- `make antenna-gds` reads ratios 1.7 to 2.6% below those of another
  measure of the same rule on release 2.2's bank (3892 against 3967 on
  `net408`, same limits), and finds 32 top nets over the limit on release
  2.2 where that measure counts 25. The cause was not found. On release 2.3
  the cluster nearest its limit stands at 0.841 of it at both levels
  (antenna_gds_02, runs/antenna_01.rst); on build C of release run 15 at
  0.882 in the top and 0.824 in the bank (antenna_gds_04, before the last
  functional ECO), among clusters
  above a ratio of 400 (those with diffusion).
- The antenna repair never takes a diode away once the net is routed
  again. On release 2.3 the final top carries 4,411 diodes and the bank 1,940 (2,750 and
  1,272 on release 2.2); 172 top nets carry 10 or more, and `net8579`,
  routed on met1 and met2 at a ratio of 180 against 18,093, carries 85. No
  jumper to a higher metal is used. The diodes' load is in every timing
  figure, and no run measured what removing them would give.
- A stage sum reads a GDS record by record, about 1.5 s for the top's GDS
  against 0.15 s for sha256sum.
