# kempten-am

kempten-am is the associative-memory road finder of a Level-1 muon trigger
ASIC in sky130hd at 80.16 MHz. It takes one hit per cycle from each of six
detector layers, maps strips to superstrips in six 1024x8 SRAMs, compares every
hit with 256 stored roads in four hardened `am_bank` partitions, and sends at
most two candidates per bunch crossing. A SEC-DED golden copy in a 512x32 SRAM
scrubs the banks continuously, a 256x32 SRAM holds the candidate words, and an
8-bit ring at 40 MHz loads the tables and registers.

![routed top after its functional ECO (release run 09 of release 1.4, metal 2 to 5)](runs/kempten_am_func_eco_03.png)

## Status

Release 2.0 is being built and is not released. It folds release 1.4's reset
change into `rtl/` (equal to release 1.4's patched copy), adds spare cells at
both levels, builds the top's clock tree from regional taps and a trunk, and
keeps the routing grid off every signal pin (doc/release.rst, Release 2.0).
Its first build from empty folders is under way at commit `498ad15`; its
bank signed off there (`am_bank` SIGNOFF PASS, 29 groups). Until it is
signed off, the figures below are release 1.4's.

Release 1.4 (doc/release.rst) is the design as signed off in release run 09
(runs/release_run_09.rst) and built again from nothing in release run 10
(runs/release_run_10.rst): two clones at commit `afb0900`, each with an
empty build folder, at 8 threads; one ran `make signoff` and the release
bars, the other `make bank-final top-eco top-func-eco handoff-views`. The
two gave identical databases, DEF, netlists and SPEF, GDS equal in every
shape, and hand-off views equal to those committed in `views/`, and every
one of them equals release run 09's. `make signoff` in release run 10 gave:

- `am_bank`: SIGNOFF PASS, 29 groups (setup +0.104 ns, hold +0.047 ns);
  the bank is release 1.3's, unchanged.
- The final top (`signoff/kempten_am_eco.toml`): SIGNOFF PASS, 34 groups,
  among them `frozen` (249 cells added, none removed, resized or moved; 710
  nets routed again; ports, pins, pin order, outline and placement
  unchanged), `equiv` and `rtl` against the patched RTL, `rebuilt` (all 12
  committed views equal the rebuild), `gatesim` (24 of 24), `mutants` (100%
  and 90%), `electrical` (no pin over; worst 0.685 ns against 0.75),
  `clocks` (clock-pin slew 130 ps at tt, port skew 0.326 ns), `slack`
  (setup +0.074 ns, hold +0.051 ns), `drc`, `lvs`, `levels`, `faults` and
  `record` (within the figures that release run 09 recorded at `a0ff4db`).
  `signoff run --record` on the same build wrote a record equal to the
  committed one. `signoff run --release`: SIGNOFF PASS on both levels
  (`am_bank` 29 groups, the top 34 groups), and `make handoff` read every
  view of both levels back within the record's tolerance of the sign-off
  runs.
- The routed start (`signoff/kempten_am.toml`, name `kempten_am_start`,
  release 1.3's RTL on the new floorplan): SIGNOFF PASS, 31 groups (setup
  +0.074 ns, hold +0.050 ns), `record` within its own figures
  (top_start_record_01).
- Project checks: flat setup +0.074 ns and hold +0.394 ns at ss, +0.047 ns
  at ff; bank budgets pass (worst +0.232 ns, u_bank1 `road_out[37]` hold at
  ff); clock insertion 5.894 ns at ss (limit 6.0); floorplan figures as in
  release 1.3; scan shift and the gate-enable check pass; idle over workload
  0.127 (7.29 of 57.36 mW at tt, limit 0.15; 0.124 in release 1.3); latency
  10 cycles in every bank, spread 0. `clock-checks` fails on the plan's
  port register skew alone (below), as in release 1.3.

Open, in `signoff/pending`: the plan's port register skew between the top's
registers at the bank pins and the banks' port registers, open since release
1.0 (0.466 ns at ss against the plan's 0.2 ns, not a figure of the
specification). Sign-off's own port register skew passes at both levels.

Release 1.2 (commit `cde4e50`, runs/release_run_04.rst) stays buildable as it
is; its top had the free trunk and an idle ratio of 0.233. Release 1.3's
commit `e135c1e` stays buildable as it is too; its top's ECO ordered its
registers by memory address, so a rebuild need not equal the released
layout.

RTL freeze: the RTL was frozen at commit `c796797` with `ROADS` = 64. It was
changed since for the idle-power and insertion-delay records: in commit
`46335f0` (the bank's core gate and the two gates held open, in release 1.2),
and for release 1.3 in `dec21da` (the top's group gates) and `5aefac3` (the
banks' first flag, the configuration gate's acknowledge term). Release 1.4
leaves `rtl/` as it is and changes it by `eco/reset.patch`. The outline
derivation is in the plan (kempten-am plan, Sizing), and both dies are under
their outline goals (bank 307,315 um2 of 309,000, top 5.501 mm2 of 5.53).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, bank | 12.475 ns, ss and ff, 5% OCV | setup +0.104 ns, hold +0.047 ns | bank_signoff_23 |
| Core clock, top | same | setup +0.074 ns, hold +0.051 ns | top_signoff_20 |
| Flat setup and hold, both levels, SPEF | >= 0 | setup +0.074 ns, hold +0.394 ns (ss), +0.047 ns (ff) | project_checks_16 |
| Port register skew, bank (sign-off) | 0.3 ns about the mean | 0.252 ns | bank_signoff_23 |
| Port register skew, top (sign-off) | 0.5 ns about the mean | 0.326 ns | top_signoff_20 |
| Slew, top (sign-off) | 0.75 ns, every pin; clock pins 150 ps at tt | no pin over (worst 0.685 ns); clock pins 130 ps | top_signoff_20 |
| Crossing throughput | 2 cycles | 2 cycles | bench `+test=workload`, bank_signoff_23 |
| Latency, last hit to first candidate | at most 13 cycles, equal for all banks | 10 cycles in every bank, spread 0 | project_checks_16, top_signoff_20 |
| Clock insertion delay, flat | at most 6.0 ns | 5.894 ns | project_checks_16 |
| Port register skew, top to bank | 0.2 ns (plan) | 0.466 ns (ss), 0.210 ns (ff) | project_checks_16 |
| Port register skew, bank to bank | 0.2 ns (plan) | 0.213 ns (ss), 0.101 ns (ff) | project_checks_16 |
| Bank port budgets, four contexts | >= 0 | +0.232 ns (u_bank1 `road_out[37]`, hold at ff); u_bank3 +0.240 ns, west banks +0.412 ns | project_checks_16 |
| Idle to full standard-cell power | at most 15% | 12.7% (7.29 / 57.36 mW, tt; 12.4% in release 1.3) | project_checks_16 |
| Static IR drop | 1.0% bank, 2.0% top | 0.005% bank, 0.29% top (fed at the met5 strap ends) | bank_signoff_23, top_signoff_20 |
| Flat utilization, placed | 45% | 45.7% | project_checks_16 |
| Bank utilization, placed | 50% | 51.0% (58.4% routed) | project_checks_16 |
| Core aspect ratio | about 1.8:1 | 1.80 | project_checks_16 |
| Channels between banks | at most 30 um | 29.44 and 29.92 um | project_checks_16 |
| Mutants caught, all and control | 85% and 70% | bank 96.7% and 75.0%, top 100% and 90% (patched RTL) | bank_signoff_23, top_signoff_20 |
| Coverage | 90% lines and branches | 100% at both levels | bank_signoff_23, top_signoff_20 |

Every figure of the table comes from release run 10 (runs/release_run_10.rst,
make signoff at commit `afb0900`), built at 8 threads from an empty folder;
each equals release run 09's. The bank's databases and views are identical
to release 1.3's; the top's up to its final stage equal release run 08's,
and its ECO's last round and functional ECO are new
(runs/top_eco_relay_01.rst).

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
| `scripts/` | the project's own checks (flat timing, budgets, clocks, floorplan, power ratio, spare cells, gate enables) and the stage sums |
| `tests/` | scan shift simulation, floorplan check, four-state check, vector files, proofs, self-tests |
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

It runs the model's tests, the four-state check, the bank flow through global
placement with its constraint, supply and floorplan checks, the top's sign-off
groups `lock`, `design`, `bench`, `mutants` and `coverage`, the bank's `lock`
and `design`, the early sign-off run of each level and the self-tests of the
project's own checks, the clock-gate enable check and the spare-cell check
among them.

Other targets:

    make synth            # both levels
    make bank-final       # am_bank to GDS
    make top-gds          # kempten_am to GDS
    make top-eco          # the top's final layout, after its ECO rounds
    make spare-check      # every spare group's kinds and place, on both final databases
    make gate-enable-check  # every clock-gate enable from registers of its clock, on the final netlists
    make handoff-views    # LEF, Liberty and SDC of both levels; make commit-views copies them to views/
    make signoff          # both levels from a clean checkout, sign-off and own checks
    make handoff          # LEF, Liberty, netlists, SPEF, SDC and GDS of both levels, read back
    make check-selftest   # each own check on a bad input
    make content-sum-selftest  # the stage sums of a GDS (needs KLayout's Python module)
    make bus-slack        # worst flat slack through each bus's bank pins

OpenROAD runs use `THREADS` threads (default 8). Results repeat exactly only at
the same thread count. `build/` may be a link to a cache folder, and every stage
redoes itself when the content of its inputs changes.

## Known weaknesses

- The plan's port register skew is open: in release 1.3 the top's
  registers at the bank pins stood up to 0.440 ns from the banks' port
  registers (the candidate's bitmap registers behind u_bank3's returns),
  against 0.2 ns. The ECO's balance had measured its own worst at 0.181 ns
  on estimated wires, with a late arrival, without the top's own port
  registers and with the bank's table timed from an ideal edge; it now
  measures as the flat check does, and the estimated wires are the one
  difference left (runs/top_port_skew_trace_01.rst, `signoff/pending`).
- Release 1.3's top ECO did not repeat itself exactly: it sorted its port
  registers on the timer's pin handles, which name memory addresses
  (runs/top_eco_split_01.rst, runs/release_run_06.rst). The flow now orders
  by name (runs/top_eco_repeat_01.rst). The name order had made the last
  round stop with DRT-1231 on the golden copy's pins; the likely cause, a
  global routing grid line 0.17 um inside those pins, was traced on the
  layout but not confirmed in the router itself, and the floorplan now keeps
  every macro's pins 0.5 um off the grid (runs/top_drt1231_trace_01.rst).
  That moved the bank block up two rows, so the top of release 1.4 is not
  release 1.3's layout, and on it the ECO's first round needed a full global
  route (DRT-0352 from the incremental one) and a guide-level antenna repair.
- The ECO's second round judges a new clock buffer's wire from its
  half-perimeter, without resistance; one came out at 0.198 ns of slew at
  tt once routed, which the last round now measures and cuts off with a
  stage of its own (the plan, Top tree and balance). The zero-delay RTL
  bench starts from zero, so a reset from a random start state is seen only
  by sign-off's gate-level runs, which found the ring output late to clear
  in a first form of release 1.4's patch (design review, K8).
- The banks now get `first` only after a crossing with hits. That this
  leaves every bank's returns unchanged is argued in the plan (Hit bus) and
  covered by the bench, not proved.
- No check holds an SRAM clock pin within a window of the registers that
  take its read data. The golden copy's pins stand on a gate of their own
  and are balanced as a branch; the kit's model drives read data to X one
  time unit after a rising edge, and its Liberty has only falling-edge arcs
  (design review, G3).
- Release 1.4 brings every reset to the clock-gate enables through registers
  of the gates' clock (design review, G10). The core reset synchronizer's
  second stage now samples the first stage's asynchronous fall, so a pin that falls
  within its setup and hold window can leave it metastable, and the
  registers that keep a clear then see a slow fall; the plan argues the risk
  small, and no run measures it. A ring reset that falls while the node
  launches a request can still let the core take that request (design
  review, K5). The functional SDC's reset comment describes the start's
  synchronizer and is left as it is, so that the start rebuilds from the
  released flow. The candidate's parity error flags stay free, and the bench
  cannot reach a return with bad parity (G4).
- Mutants of the patched RTL that the bench leaves: 100 (the scrubber slot's
  new synchronous reset value 7 read as 6), listed; 105 (the configuration
  gate's event term stuck at 1), proved unobservable with abc pdr on the
  patched RTL (tests/proofs/eco_config_gate_mutants.sby). A mutant of the
  pass gate's new reset term held at 0 is observable (the hit gate's status
  bit reads 1 after a reset taken while `run` is clear) but was not drawn in
  the sign-off runs; the locked bench does not cover that case.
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
- Two builds of release 1.4 from empty folders at one commit (`afb0900`)
  gave byte-identical databases, DEF, netlists and SPEF, GDS equal in every
  shape, and identical hand-off views (runs/release_run_10.rst); that shows
  two runs on one machine at 8 threads, not every host or thread count,
  since the results depend on the thread count. The GDS files carry their
  write dates, and the stage sums of the top's GDS and picture stages
  include a GDS file, so those stages run again whenever the GDS they read
  is written again, even with the same shapes. In release 1.2 two ECO runs
  from identical inputs once gave one via 0.68 um apart
  (runs/release_run_04.rst); the cause was not traced.
- On the new floorplan the configuration clock's tree wanders, and the
  insertion delay (5.894 ns, limit 6.0) holds because the ECO's last round
  hangs the configuration group on a relay of eight clkbuf_16 from the
  configuration clock's first net; the map group behind
  `clkbuf_leaf_6_config_clk` found no relay clear of the macros and channels
  and stays at about 5.9 ns, the latest register of the top
  (runs/top_eco_relay_01.rst). The last round's detailed route keeps one
  met5 spacing fault between the banks' clock net and a VPWR strap above
  u_bank3's clock pin for some 50 iterations before it clears, in release run
  08 as in 09. It leaves the 19 gates on the clock root at 0.149 to
  0.150 ns of slew at tt by its own measure, against 0.15 ns; sign-off reads
  130 ps as the worst clock pin.
- The last round sets the capacitance of the port-register stages that it
  adds (`eco_port_up_*`) to zero before routing them, and a load set on a net
  stands in the timer in place of its extracted parasitics, so the round's
  own second pass does not see those wires; sign-off does. The relay's nets
  carry no such setting. The relay's trial procedure repeats the first lines
  of the balance's (`apply_trial`), since sharing one procedure would change
  the first rounds' inputs and redo them.
- The functional ECO's incremental global route counts the start's guides as
  used tracks and sends some new nets round detours (18 listed in release
  run 09's log); the gates that stand beside a near driver keep the worst of
  them off the bank budget paths, and the budgets pass, but no check bounds
  a new net's length. An ECO's detailed route on this layout can stop with
  DRT-1231 on a register's RESET_B pin: in a probe that routed the final
  layout again, and in a trial of the last round, a gcell grid line crossed
  the last 0.055 um of such a pin. No rule keeps standard-cell pins off the
  grid, as the floorplan does for the macros.
- The top's flow took the grouped netlist without edits made for it: the
  ECO now finds unbuffered output ports by query and the tree holds its new
  buffers inside the core. After a one-line RTL change in release 1.2's
  work the tree stage had stopped on a builder buffer outside the core
  (RSZ-0086) and the ECO had left four outputs without a port buffer
  (runs/release_run_02.rst).
- Mutants that the bench leaves: top 12 (the hit gate's pass gate stuck
  open), 26 (`phase_error` without reset) and 103 (the configuration gate's
  event term stuck at 1), and bank control 93, 97, 104 and 106
  (`write_valid` inverted or with its reset value inverted, `local_valid`
  inverted or stuck at 1 in a road's load). SBY proofs with abc pdr in
  `tests/proofs` show each of them unobservable at the pins. A gate stuck
  open costs only power, and the proofs of the configuration and pass gates
  hold the gated module to one with its gate open. The bank proofs run on a
  bank with `ROADS` = 2 and a row of two banks with `ROADS` = 1, not at full
  size, and under stated assumptions on how the top drives the bank (bus
  words at least two cycles apart, no valid hit before every road has been
  written), which are argued, not proved, at the top. The `phase_error`
  proof shows the register's reset value unobservable only while
  `core_rst_n` is low, and its reader holds through reset by argument.
- Below the gate block the top's subtrees are the tree builder's, one per
  gate, and they differ by the spread of their registers (3.0 to 5.2 ns at
  ss at the tree stage). Branch balance pads the early ones below their
  gates, and the ECO balances the port registers and the registers at the
  bank pins again on the extracted layout; the configuration group's
  subtree spans the die, and its registers stand up to 5.2 ns at ss, about
  1.6 ns after the mean, so those at the bank pins and ports need the ECO's
  moves.
- Both trees are balanced on the placement estimate, which reads 0.2 to 0.5 ns
  less than the extracted layout on long stars; the bank's final stage and the
  top's ECO correct the late ends on the extracted layout.
- The ring's node-to-controller fields have no flat slack in the bus plan:
  they cross clock domains through synchronizers under a maximum delay and
  end on no SRAM pin or port, which is what `make bus-slack` reports on.
